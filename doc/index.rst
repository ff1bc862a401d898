FUMITORY-MDET
=============

FUMITORY-MDET is the 2x2 line-of-sight MIMO detector of a dual-antenna
backhaul modem, built on sky130_fd_sc_hd at 75 MHz. It turns the samples of
two antennas into LLRs of two streams for the LDPC decoder.

.. toctree::
   :maxdepth: 2

   plan
   interface
   equalizer
   detector
   model
   verification
   integration
   design_review
   port_note
   ihp_comparison
   release_notes
