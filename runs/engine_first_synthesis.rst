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

They are bits 383:288 of each lane's ``sv_data``, which the lane drives with a constant 0. The
lane's timing view has no arc to a constant output, so the flops that ``conn_state`` keeps for those
bits have no constraint. Both the cure and 384 flops lie in ``conn_state``, which should write
those bits as 0 rather than capture them.
