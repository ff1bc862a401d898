Runs
====

Each run that decided something has a short record in this folder. Figures
are at ss_100C_1v60 in functional mode unless the record says otherwise.
Placement figures use ideal clocks and estimated wires. Sign-off figures are the worst over both modes and the three corners, with extracted parasitics. The RTL is frozen at commit ``5e16bbc`` (0.628 mm2 of synthesized cells, core 2,491 x 1,246 um, die 2,511 x 1,267 um). Rows marked ``mdet_e4`` are of the full-rate grade, the same RTL with four evaluators in the same outline, and rows marked ``mdet_m4`` of the compact derivative, the same RTL with four 512-word macros in a smaller outline.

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
   * - :doc:`signoff_01_first_full`
     - ff59392 (bring-up back end)
     - sign-off, 26 checks passed
     - +0.828
     - 0
     - +0.097
     - 0
     - 14 (npc.2)
     - 738,488
   * - :doc:`signoff_02_release`
     - 8095ed6
     - sign-off, 27 checks passed
     - +0.490
     - 0
     - +0.068
     - 0
     - 0
     - 789,177
   * - :doc:`signoff_03_scan_enable`
     - 08e9840
     - sign-off, 27 checks passed
     - +0.659
     - 0
     - +0.094
     - 0
     - 0
     - 768,372
   * - :doc:`clock_01_distribution`
     - c5f90e9 with the leaf gate tree
     - routed, clocks, electrical and slack checked
     - +0.616
     - 0
     - +0.088
     - 0
     - 0 (router)
     - not recorded
   * - :doc:`signoff_04_closing`
     - 00a39a9
     - sign-off, SIGNOFF PASS (29 checks)
     - +0.705
     - 0
     - +0.066
     - 0
     - 0
     - 798,563
   * - :doc:`signoff_04_closing` (release bars)
     - 00a39a9
     - sign-off with --release, SIGNOFF PASS (30 checks)
     - +0.705
     - 0
     - +0.066
     - 0
     - 0
     - 798,563
   * - :doc:`bench_01_gate_changes` (bench only, netlist of 00a39a9)
     - fa6fe9d
     - gate-level bench runs, 24 of 24 changes caught
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - :doc:`signoff_05_gate_changes`
     - c36771a
     - sign-off, SIGNOFF PASS (29 checks; 30 with --release), own checks 8 of 8
     - +0.705
     - 0
     - +0.066
     - 0
     - 0
     - 798,563
   * - :doc:`synth_02_grade` (``mdet_e4``)
     - cc572bf
     - synthesis
     - +0.23 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 674,394
   * - :doc:`clock_02_grade` A (``mdet_e4``, no merge)
     - cc572bf, flow of 02dd5fc
     - detailed route, clock report
     - +0.385 (flow, guessed vias)
     - 0
     - +0.095 (flow, shift at ff)
     - 150 at global route, 0 after detailed route
     - not run
     - 674,394 at synthesis
   * - :doc:`clock_02_grade` B (``mdet_e4``, merge of 10 within 150 um)
     - cc572bf, flow of 690398f with the wider rule
     - global route (stopped)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - :doc:`signoff_06_grade` first run (``mdet_e4``, run C)
     - 690398f
     - sign-off, 29 checks passed, record failed (no row yet)
     - +0.715
     - 0
     - +0.093
     - 0
     - 0
     - 853,681
   * - :doc:`signoff_06_grade` closing (``mdet``)
     - 79198d6
     - sign-off, SIGNOFF PASS (29 checks; 30 with --release), own checks 7 of 7
     - +0.705
     - 0
     - +0.066
     - 0
     - 0
     - 798,563
   * - :doc:`signoff_06_grade` closing (``mdet_e4``)
     - 79198d6
     - sign-off, SIGNOFF PASS (29 checks; 30 with --release), own checks 7 of 7
     - +0.715
     - 0
     - +0.093
     - 0
     - 0
     - 853,681
   * - :doc:`place_02_spares` (both levels)
     - 1b6e354 and later
     - spare stage
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 9,337 of spares
   * - :doc:`clock_03_spares` trials (both levels)
     - 1b6e354 to c563c1a
     - clock tree step
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - :doc:`signoff_07_spares` first closing (``mdet``)
     - 3e88fcc
     - sign-off, SIGNOFF PASS (29 checks), own checks stopped unfinished
     - n/a
     - 0
     - n/a
     - 0
     - 0
     - n/a
   * - :doc:`signoff_07_spares` first closing (``mdet_e4``)
     - 3e88fcc
     - sign-off, 27 checks passed, clocks and electrical failed
     - n/a
     - 0
     - n/a
     - 0
     - 0
     - n/a
   * - :doc:`signoff_07_spares` closing (``mdet``)
     - c563c1a
     - sign-off, SIGNOFF PASS (29 checks; 30 with --release), own checks 7 of 7
     - +0.527
     - 0
     - +0.099
     - 0
     - 0
     - 809,992
   * - :doc:`signoff_07_spares` closing (``mdet_e4``)
     - c563c1a
     - sign-off, SIGNOFF PASS (29 checks; 30 with --release), own checks 6 of 7 (gate changes 22 of 24 with the new case)
     - +0.577
     - 0
     - +0.125
     - 0
     - 0
     - 857,587
   * - :doc:`eco_01_irq_gap` (``mdet``, metal-only change)
     - b3dd928 on the build of c563c1a; 4a87284 from an empty build
     - sign-off of the change, 11 checks passed in both runs
     - +0.527
     - 0
     - +0.099
     - 0
     - 0
     - 809,992 (no cell added)
   * - :doc:`signoff_08_scan_capture` closing (``mdet``)
     - 59eb6b5
     - sign-off, SIGNOFF PASS (29 checks; 30 with --release), own checks 7 of 7
     - +0.527
     - 0
     - +0.099
     - 0
     - 0
     - 809,992
   * - :doc:`signoff_08_scan_capture` closing (``mdet_e4``)
     - 59eb6b5
     - sign-off, SIGNOFF PASS (29 checks; 30 with --release), own checks 7 of 7 (gate changes 24 of 24 with the scan run)
     - +0.577
     - 0
     - +0.125
     - 0
     - 0
     - 857,587
   * - :doc:`signoff_08_scan_capture` (``mdet``, metal-only change, li1 held)
     - 59eb6b5 from an empty build
     - sign-off of the change, 10 checks passed, frozen open on li1 (tool item)
     - +0.527
     - 0
     - +0.099
     - 0
     - 0
     - 809,992 (no cell added)
   * - :doc:`place_03_compact` A (``mdet_m4``)
     - f1626aa working tree
     - global route failed, 36,492 tracks over
     - n/a
     - n/a
     - n/a
     - 14,965 gcell edges
     - n/a
     - n/a
   * - :doc:`place_03_compact` D (``mdet_m4``)
     - 5c58954
     - routed, 0 router violations
     - +0.400
     - 0
     - +0.092
     - 6 edges within the reserved room
     - 0
     - 793,117
   * - :doc:`signoff_09_release14` closing (``mdet``)
     - b147e69
     - sign-off, SIGNOFF PASS (29 checks), own checks 7 of 7
     - +0.527
     - 0
     - +0.099
     - 0
     - 0
     - 809,992
   * - :doc:`signoff_09_release14` closing (``mdet_e4``)
     - b147e69
     - sign-off, SIGNOFF PASS (29 checks), own checks 7 of 7
     - +0.577
     - 0
     - +0.125
     - 0
     - 0
     - 857,587
   * - :doc:`signoff_09_release14` closing (``mdet_m4``)
     - b147e69
     - sign-off, SIGNOFF PASS (29 checks), own checks 6 of 7 (gate changes failed)
     - +0.497
     - 0
     - +0.125
     - 0
     - 0
     - 793,117
   * - :doc:`eco_02_li1_pads` (``mdet``, metal-only change, wire kept)
     - 5fb77b7 on the closing build of ``mdet``
     - sign-off of the change, frozen open on li1 (43 pads, tool item)
     - +0.527
     - 0
     - +0.099
     - 0
     - 0
     - 809,992 (no cell added)
   * - :doc:`power_01_baseline` (``mdet``)
     - 0f4f4ef, closing layout of f1788be
     - power report: 62.02 mW in cells, 73.61 mW with the macros' typical view
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 809,992
   * - :doc:`power_01_baseline` (``mdet_e4``)
     - 0f4f4ef, closing layout of f1788be
     - power report: 69.76 mW in cells, 81.34 mW with the macros' typical view
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 857,587
   * - :doc:`power_01_baseline` (``mdet_m4``)
     - 0f4f4ef, closing layout of f1788be
     - power report: 60.23 mW in cells, 68.59 mW with the macros' typical view
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 793,117
   * - :doc:`signoff_10_release141` closing (``mdet``)
     - f1788be
     - sign-off, SIGNOFF PASS (29 checks), own checks 7 of 7
     - +0.527
     - 0
     - +0.099
     - 0
     - 0
     - 809,992
   * - :doc:`signoff_10_release141` closing (``mdet_e4``)
     - f1788be
     - sign-off, SIGNOFF PASS (29 checks), own checks 7 of 7
     - +0.577
     - 0
     - +0.125
     - 0
     - 0
     - 857,587
   * - :doc:`signoff_10_release141` closing (``mdet_m4``)
     - f1788be
     - sign-off, SIGNOFF PASS (29 checks), own checks 7 of 7 (gate changes 24 of 24 by the bench runs)
     - +0.497
     - 0
     - +0.125
     - 0
     - 0
     - 793,117
   * - :doc:`clock_04_tree_sizing` trials (``mdet_m4``, ``mdet``, ``mdet_e4``)
     - 18a926e with the tree of 9b6d8ad
     - clock tree step
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - :doc:`clock_04_tree_sizing` C (``mdet_m4``)
     - 18a926e with the tree of 9b6d8ad
     - routed, sign-off's slack, electrical and clocks passed
     - +1.393
     - 0
     - +0.111
     - 0 (87 gcell edges into the reserved room, 24 in release 1.4.1)
     - 0
     - n/a
   * - :doc:`clock_04_tree_sizing` C (``mdet``)
     - 18a926e with the tree of 9b6d8ad
     - routed, sign-off's slack, electrical and clocks passed
     - +0.954
     - 0
     - +0.102
     - 0 (59 gcell edges into the reserved room, 58 in release 1.4.1)
     - 0
     - n/a
   * - :doc:`clock_04_tree_sizing` C (``mdet_e4``)
     - 18a926e with the tree of 9b6d8ad
     - routed, sign-off's slack, electrical and clocks passed
     - +0.339
     - 0
     - +0.057
     - 0 (57 gcell edges into the reserved room)
     - 0
     - n/a
   * - :doc:`signoff_11_release15_first` (``mdet``)
     - 9b6d8ad
     - sign-off FAIL (electrical, 17 pins of one net); drop-in failed on pins and fences
     - +0.684
     - 0
     - +0.104
     - 0
     - 0
     - 798,927
   * - :doc:`signoff_11_release15_first` (``mdet_m4``)
     - 9b6d8ad
     - SIGNOFF PASS; single-gate changes 23 of 24; drop-in failed on pins
     - +0.903
     - 0
     - +0.117
     - 0
     - 0
     - 787,629
   * - :doc:`signoff_11_release15_first` (``mdet_e4``)
     - 9b6d8ad
     - SIGNOFF PASS; single-gate changes 21 of 24; drop-in failed on pins and fences
     - +0.443
     - 0
     - +0.079
     - 0
     - 0
     - 857,350
   * - :doc:`clock_05_leaf_clusters` trials (``mdet``, ``mdet_e4``, ``mdet_m4``)
     - 42fa7df
     - clock tree step
     - +0.327, +0.312, +0.337 (kept trial)
     - 0
     - +0.128, +0.111, +0.110 (ff)
     - n/a
     - n/a
     - n/a
   * - :doc:`signoff_12_release15_head` (``mdet``)
     - 2141671
     - SIGNOFF PASS; single-gate changes 22 of 24
     - +0.600
     - 0
     - +0.098
     - 0 (108 gcell edges into the reserved room)
     - 0
     - 797,017
   * - :doc:`signoff_12_release15_head` (``mdet_e4``)
     - 2141671
     - SIGNOFF PASS; single-gate changes 24 of 24 (list refused in make signoff)
     - +0.699
     - 0
     - +0.101
     - 0 (121 gcell edges into the reserved room)
     - 0
     - 861,972
   * - :doc:`signoff_12_release15_head` (``mdet_m4``)
     - 2141671
     - SIGNOFF PASS; single-gate changes 21 of 24
     - +0.626
     - 0
     - +0.116
     - 0 (100 gcell edges into the reserved room)
     - 0
     - 787,104
   * - :doc:`bench_02_release15_gate_changes` (netlists of 2141671)
     - 4f93508
     - gate-level bench runs, 23 of 24 caught on ``mdet`` and ``mdet_m4``, two proved redundant
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - :doc:`signoff_13_release15_gates` (``mdet``)
     - 8b88d14
     - SIGNOFF PASS (29 checks), own checks 7 of 7
     - +0.600
     - 0
     - +0.098
     - 0 (108 gcell edges into the reserved room)
     - 0
     - 797,017
   * - :doc:`signoff_13_release15_gates` (``mdet_e4``)
     - 8b88d14
     - SIGNOFF PASS (29 checks), own checks 7 of 7
     - +0.699
     - 0
     - +0.101
     - 0 (121 gcell edges into the reserved room)
     - 0
     - 861,972
   * - :doc:`signoff_13_release15_gates` (``mdet_m4``)
     - 8b88d14
     - SIGNOFF PASS (29 checks), own checks 7 of 7
     - +0.626
     - 0
     - +0.115
     - 0 (100 gcell edges into the reserved room)
     - 0
     - 787,104
