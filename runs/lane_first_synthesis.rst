Lane first synthesis and AES_COLUMNS
====================================

The first synthesis of ``gcm_lane`` (``make build/gcm_lane/synth/gcm_lane.v``, flat, LVT and RVT,
ABC speed script) came out far above the 22,000 cells of the plan. We synthesized each unit alone
with the same script to see where the cells are, and the whole lane once more with
``AES_COLUMNS = 2`` from a scratch copy of the package.

.. code-block:: text

   Chip area for module '\gcm_lane': 5981.746480
        of which used for sequential elements: 2080.566000 (34.78%)
       37171 5.98E+03 cells

Elaboration first stopped in memory mapping, because several arrays are written through one clock
gate an entry:

.. code-block:: text

   Not mapping memory \u_ghash.queue_data in module \gcm_lane (write clock 1 is incompatible with other clocks).
   Not mapping memory \u_ctrl.slot_hash in module \gcm_lane (write clock 1 is incompatible with other clocks).
   ERROR: Found 4 problems in 'check -assert'.

These arrays are meant to be flops, so the synthesis script reads the RTL with
``--no-implicit-memories``.

.. list-table:: Cells at first synthesis, each unit alone
   :header-rows: 1

   * - Unit
     - Planned
     - AES_COLUMNS = 4
   * - ``aes_cipher`` (round, expander, round-key store)
     - 8,100
     - 11,500
   * - ``ghash_mul``
     - 4,500
     - 8,002
   * - ``lane_ctrl``
     - 2,500
     - 7,510
   * - ``ctr_xor``
     - 2,500
     - 6,961
   * - ``payload_stage``
     - 1,800
     - 3,623
   * - ``gcm_lane``
     - 22,000
     - 37,171

With ``AES_COLUMNS = 2`` the whole lane gave 36,987 cells and ``aes_cipher`` alone 11,603. Halving
the columns saves eight S-boxes, but the second pass adds muxes on the 128-bit state and round key
that cost about as much. The column count therefore moves the lane by 0.5%, against a throughput
that halves.

Decision
--------

We keep ``AES_COLUMNS = 4``. The rule was to take the value nearest 22,000 cells, but at this size
both values are 68% over and differ by 184 cells, so the throughput decides. The excess lies in
``ghash_mul``, ``lane_ctrl`` and ``ctr_xor``, and its cure is in their RTL.

The floorplan sizes the outline from each synthesis, so it followed the RTL revisions that came
after:

.. list-table::
   :header-rows: 1

   * - RTL
     - Cells at synthesis
     - Lane outline (um)
   * - first
     - 37,171
     - 118.80 x 99.36
   * - first revision
     - 31,282
     - 113.40 x 94.50
   * - ``sv_data`` of 296 bits and later revisions
     - 35,485
     - 120.96 x 101.52

The lane stays under the locked limit of 44,000 cells.
