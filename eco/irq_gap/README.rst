Interrupt gap
=============

The released block drives ``irq`` as a level: it is high while any event in EVENTS is set and
enabled in IRQ_ENABLE. An interrupt controller that takes ``irq`` on its rising edge misses an event
that sets while another one is still pending, and an event that stays set across a write that
clears the others, because ``irq`` never falls in between.

The patch ``rtl.patch`` adds one ``hclk`` flip-flop, ``u_regs.irq_gap``, that is set for one cycle
after a write to EVENTS or IRQ_ENABLE and after an enabled event newly sets. While it is set,
``irq`` is held low, so every such case gives the controller a new rising edge. A software driver
that reads EVENTS on each edge sees every event, and a level-sensitive controller sees at most one
cycle of low ``irq`` in between.

=================  ======================================================================
Register           Change
=================  ======================================================================
``u_regs.irq``     Next state is the OR of EVENTS AND IRQ_ENABLE, and ``irq_gap`` is 0
``u_regs.irq_gap`` New, reset to 0, set by a write to EVENTS or IRQ_ENABLE or by an
                   enabled event that sets while its EVENTS bit is 0
=================  ======================================================================

The change touches two registers and no port, so it can be made in metal alone on the routed
database, with spare cells.

Building the change
-------------------

You build it with ``make eco_metal LEVEL=mdet``, which leaves everything in ``build/eco/mdet``:

#. The RTL is copied to ``build/eco/mdet/rtl`` and patched, and ``design.json`` is written there
   with the patched file names.
#. The patched RTL is synthesized as ``make synth`` does.
#. ``scripts/eco_diff.py`` simulates both netlists on 16,384 random patterns and finds the
   registers whose next state differs. It traces their inputs in the new netlist back to nets
   that the routed netlist already has, and writes that cone as a patch module. A net of equal
   simulated value is taken as a cut point only if its truth table over its sources matches too,
   where it has 22 sources or fewer, and only if it has the same sources where it has more.
   An address decode that no pattern hits is the case this guards against.
#. ``tools/eco_map.tcl`` maps the patch onto the spare cell masters.
#. ``scripts/eco_spares.py`` takes the nearest free spare of each master, moves and swaps
   them to shorten the new wires, and puts a spare repeater (a ``mux2`` held on its first
   input, or two inverters) on a net whose estimated slew at the slow corner stays above
   0.55 ns. It writes the connections as ``eco_edits.tcl`` and checks the edited netlist against
   the new one on another draw of patterns, and by truth table for each patched register whose
   next state has 22 sources or fewer.
#. ``flow/eco_metal.tcl`` connects the spares in the routed database and routes the changed
   nets. It adds, removes and moves no cell, and fails on a cell change, a routing or antenna
   fault, or a slew, capacitance or fanout violator that the start did not have.
#. The GDS is written, and ``eco_metal.rpt`` lists the spares used, the rerouted nets, the slack
   before and after and the time of each step.
#. ``scripts/eco_masks.py`` compares the GDS with that of the start: every cell instance must be
   where it was, and li1 and licon must merge to the same masks, as must via4 and met5.
#. The directed test ``test/run.sh`` runs on the patched RTL and counts the rising edges of
   ``irq`` through two events and two clears. It expects three edges and fails on the released
   RTL, which gives one.
#. Sign-off runs ``signoff/mdet_eco.toml``. Its ``frozen`` check compares the result with the
   routed database of ``build/mdet``: cells, fill, pins and outline, and the met5 and via4 shapes.
   The router writes a li1 pad under each new via on a cell pin, inside the pin's li1 shape, so
   li1 is left to the mask check above. ``equiv`` proves the layout equal to the patched
   synthesis, and the bench runs on the patched RTL and both netlists.

The bench of the release passes on the patched RTL and netlists, because it samples ``irq`` three
``hclk`` cycles after each write and the gap is over by then. No run of it sees the change, which
is why the change has its directed test.
