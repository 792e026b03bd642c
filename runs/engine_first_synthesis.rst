Engine first synthesis
======================

The first synthesis of ``gcm_engine``, with ``gcm_lane`` as a black box, gave:

.. code-block:: text

       44294 1.62E+04 cells
            7 9.63E+03   fakeram_256x128
            4        -   gcm_lane
   Chip area for module '\gcm_engine': 16201.407900
        of which used for sequential elements: 3855.010320 (23.79%)

That is about 44,280 standard cells and 13,200 flops, against 13,600 cells in the plan and the
locked limit of 27,200. Most of the flops are the lane interface registers: every lane port is
registered on the top's side as well, with skid buffers on the ready paths, and four lanes have
about 1,500 port bits each.

After placement, 384 endpoints were unconstrained:

.. code-block:: text

   Warning: There are 384 unconstrained endpoints.
     u_state.capture[1072]$_DFF_P_/D
     ...

They are bits 383:288 of each lane's ``sv_data``, which the lane drove with a constant 0. The
lane's timing view has no arc to a constant output, so the flops that ``conn_state`` kept for those
bits had no constraint. The RTL now carries only the 288 live state bits and the connection on
``sv_data`` (296 bits), and the next placement had no unconstrained endpoint.

.. list-table::
   :header-rows: 1

   * - Top RTL
     - Cells at synthesis
     - Unconstrained endpoints after placement
   * - ``sv_data`` of 392 bits
     - 44,294
     - 384
   * - ``sv_data`` of 296 bits
     - 44,409
     - 0

The top stays at about 1.6 times the locked limit of 27,200 cells. About 12,800 of its cells are
flops, most of them lane interface registers.
