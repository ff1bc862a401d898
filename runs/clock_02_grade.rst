Clock distribution of the full-rate grade
=========================================

Three layouts of ``mdet_e4`` decided its clock distribution. Each was built
from the same synthesized netlist (commit ``cc572bf`` and later flow
commits) with ``THREADS=8``. Run A used the released distribution, run B
merged small clock-gate groups up to 10 registers within 150 um, and run C
merged them only within the rule of every group, 8 registers within 100 um
(commit ``690398f``, the rule that the grade keeps). Figures at the tree
step come from that step's session on placement parasitics. Routed
insertion delay and skew come from the project's clock report with
sign-off's parasitics, and power from sign-off's power check on the
workload.

.. list-table::
   :header-rows: 1

   * - Figure
     - A: no merge
     - B: 10 within 150 um
     - C: 8 within 100 um
   * - Leaf gates after the split
     - 840
     - 694 (146 groups merged)
     - 752 (88 groups merged)
   * - Gates with one register (final layout for A and C)
     - 58
     - 0 (tree step)
     - 3
   * - Leaves twinned for slew (of them gates)
     - 17 (2)
     - 45 (26)
     - 19 (3)
   * - Latest core_clk sink at ss, tree step
     - 3.226 ns
     - 3.306 ns
     - 3.008 ns
   * - Skew at ss, tree step
     - 0.272 ns
     - 0.328 ns
     - 0.286 ns
   * - Routed insertion delay and skew
     - 3.342 ns, 0.292 ns
     - not routed
     - 3.040 ns, 0.274 ns
   * - Clock gates in the final layout, area
     - 842, 18,637 um2
     - not routed
     - 755, 16,963 um2
   * - Power of the clock gates
     - 1.89 mW
     - not measured
     - 1.70 mW
   * - Clock power (sign-off), total power
     - 19.49 mW, 130.18 mW
     - not measured
     - 19.55 mW, 130.37 mW

Run B merged groups that its clock gate could not drive. Ten clock pins are
16.6 fF, and with their wires over 150 um the largest gate, ``sdlclkp_4``,
passed the 0.20 ns at ss at which the slew step twins a leaf. The slew step
twinned 26 merged gates after repair, each twin loading the same tree
buffer, and the latest sink came 0.08 ns later than in run A. It was stopped
at global routing, and the merge was limited to the rule of every group.

Run C keeps every gate within the load of the released block's largest
groups, and only three gates were twinned. With 88 fewer leaf gates the
tree builder reached every sink earlier: the latest sink at the tree step is
0.22 ns earlier than in run A, and 0.30 ns earlier on the routed layout,
where the latest sink moved from a delay-line entry at the west end to a
register of the QR unit's second bank. The gates lost 1,674 um2 and 0.19 mW,
but the clock power as a whole did not fall: the tree's own cells took
0.16 mW more, and sign-off's clock power is 0.06 mW higher than in run A.
The merge is therefore kept for the insertion margin, 0.46 ns against the
released block's 0.08 ns, and not for power.

``mdet`` keeps its distribution (909 leaf gates, 20,025 um2, 2.00 mW in the
gates, 18.92 mW of clock power), so that it rebuilds as released. The merge
was not tried on it.

The clock tree step now fails when its latest core_clk sink at ss is later
than 3.30 ns. With the limit set to 2.90 ns, the step on run C's placement
failed with ``latest core_clk sink at 3.008 ns, later than the aim of
2.900 ns``.
