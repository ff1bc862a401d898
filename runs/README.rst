Runs
====

Each run that decided something has a short record in this folder. Figures
are at ss_100C_1v60 in functional mode unless the record says otherwise.
Placement figures use ideal clocks and estimated wires.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
   * - :doc:`synth_01_first_count` (four evaluators)
     - ca6c383
     - synthesis
     - +0.21 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 670,694
   * - :doc:`synth_01_first_count` (three evaluators)
     - 5e16bbc
     - synthesis
     - +0.20 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 627,790
   * - :doc:`place_01_first_placement` B
     - 5e16bbc
     - global placement (legalization failed)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - :doc:`place_01_first_placement` D
     - ff59392
     - detailed placement
     - +0.568
     - 0
     - not run
     - 6 (trial route)
     - not run
     - 627,790 at synthesis
