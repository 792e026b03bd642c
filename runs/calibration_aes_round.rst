AES round timing calibration
============================

Before the lane existed we placed the AES round alone, and then the cipher with its round-key store,
to learn whether the two-stage composite-field round closes at 909 ps on ASAP7. Both were scratch tops
outside the repository, run through ``flow/synth/synth.tcl`` (LVT and RVT, ABC speed script) and a
short placement with SS libraries, 5% OCV, 27 ps of uncertainty, an ideal clock and placement
parasitics. SLVT was kept out of repair.

The worst path of the cipher after repair runs from the round state into the first S-box stage:

.. code-block:: text

   Startpoint: u_round.g_one_pass.state_q[69]$_DFF_P_
   Endpoint: u_round.g_sbox[8].u_sbox.delta_inverse_q[3]$_DFF_P_
    147.6  147.6 ^ u_round.g_one_pass.state_q[69]$_DFF_P_/QN (DFFHQNx1_ASAP7_75t_L)
    161.1  308.7 v _17139_/Y (INVx1_ASAP7_75t_R)
   ...
          710.0   data arrival time
          153.3   slack (MET)

The first stage (basis change and GF(2^4) inversion) and the second (multiply, output matrix,
MixColumns, AddRoundKey) come out within 10 ps of each other, so the cut inside the S-box is in the
right place.

.. list-table::
   :header-rows: 1

   * - Scratch top
     - Cells
     - Area (um2)
     - Worst arrival (ps)
     - Slack (ps)
   * - 16 ``aes_sbox`` between flops
     - 3,758
     - 509
     - 645
     - +230
   * - ``aes_round``
     - 5,196
     - 660
     - 638
     - +228
   * - ``aes_cipher`` with two ``fakeregfile_64x64``
     - 11,500
     - 2,001
     - 710
     - +153

We kept the round at two stages. The margin still has to cover the clock tree, the scan mux (about
18 ps on ASAP7) and routing, none of which this run saw.
