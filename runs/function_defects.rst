Four RTL defects seen at the ports
==================================

Four defects were found at the engine's ports with legal traffic.
Each was mended at its cause in the top's RTL, and each has a case in the testbench that fails on the RTL before the mend (commit 503d9fc) and passes after it.
No lane file changed, so the lane's netlist is the one that lane-16c signed off.

Hang after patch back-pressure
------------------------------

With ``patch_ready`` held low for 3,000 cycles while seven-segment messages of 1-byte segments ran on eight connections, the records of slots 0 to 5 came out and then nothing more.

The dispatcher applied each release from the state unit or the tag store to the lane's oldest unreleased job.
A tag write waits while the patch queue has no room, and meanwhile the lane's next job saved and released at once, so that release marked the job still waiting for its tag.
The saved job's entry then stayed unreleased, its connection's next descriptor became a waiter behind it, and no promotion ever came.
A release now marks the owner entry of the connection it names in its lane, which also covers a save and a tag release of one lane in the same cycle.

The ``patch`` run ends with the case, a core reset, and twelve trials with ``patch_ready`` high one cycle in 500.
Before the mend::

    after patch_ready was held low for 3000 cycles: 5 segments and 2 patches still outstanding after 8000 cycles
    trial 1 with patch_ready high one cycle in 500: 1 segments and 1 patches still outstanding after 15000 cycles

After it all 56 segments and eight records leave, and the twelve trials pass.

Key commit cut by the AXI4-Lite reset
-------------------------------------

A CMD commit to connection 1 accepted at edge 1 or 2 of an ``axil_rst_n`` reset wrote zeros into connection 0.
The core read KEY_CONN, KEY and HASH from the host-side registers at each step of the commit, and the reset cleared them at edge 3, between the request and the lock, the write and the invalidate.
The counter clear of a CMD write of 3 was lost the same way.
The core now copies KEY_CONN, KEY, HASH and the clear bit into 393 gated flops in the cycle in which it takes the request, and runs the command from the copy.

The ``resets`` run ends with the case at both edges.
Before the mend::

    commit to connection 1 cut at edge 2: connection 0 encrypts under the all-zero key with H = 0

After it connection 0 keeps key A at both edges and connection 1 takes the staged key.

STATUS bit 8
------------

STATUS read 0x00000001 while a patch record waited for ``patch_ready`` and while a segment's beats waited at a stalled output after its record had been accepted.
Bit 8 counted only the held descriptor and the lanes' job entries, which are freed when the merge takes a lane's last beat.
It now also counts the tag store's captured tags, queued and reserved records and the offered record, and the merge's output stage.

The ``regs`` run ends with both cases.
Before the mend::

    STATUS reads 0x00000001 while a patch record waits for patch_ready, expected bit 8 set

After it both read 0x00000101 until the record or the ``tlast`` is accepted.

AES-128 rate on messages spread over connections
------------------------------------------------

Messages of one to four 1,448-byte segments, opened in turn on eight connections and sent one segment a connection in rotation, read up to 10.011 cycles a block on the worst lane, and a lane's keystream queue filled for up to 59 cycles.
The dispatcher gave an idle lane its job as soon as the descriptor came, so after a start every lane's keystream began within a few cycles of the others while its payload still waited behind other segments.
Lanes that start together stay in step, and the second of two lanes in step waits for the first one's tail for 19 of its 20 queued keystream blocks, so any further cycle stops its datapath.
An idle lane now gets its job when the job's payload starts to move, and the lanes' keystreams begin about 220 cycles apart.

The ``stream128`` run measures this traffic as a second window.
The figure is now a lane's window cycles over N + 2 encryptions, the allowance for the window's ends.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Rotation window (seed 3 of the run's draws)
     - Before (503d9fc RTL)
     - After
   * - Lanes 1, 2, 3, cycles over N
     - 10.0133, 10.0104, 10.0052
     - at most 10.0012
   * - Figure, cycles over N + 2
     - 10.0094
     - 9.9973
   * - Queue-full cycles a lane, 14 seeds (an instrumented copy of the bench, not committed)
     - up to 59
     - 0

Over 3,000-segment runs a J0 block can still bring two lanes into step: one of two seeds lost 13 queue-full cycles in about 680,000 cycles, against up to 154 a lane before.

Function sign-off after the mends
---------------------------------

``signoff run signoff/gcm_engine.toml --only lock,design,bench,coverage,mutants -j 4`` at commit 1f5772d::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        16 of 16 items passed, 41 s
    PASS  coverage     3 of 3 items passed, 44 s
    PASS  mutants      2 of 2 items passed, 380 s

Coverage reads 99.87% of lines and 98.80% of branches, and 29 of 30 mutants are caught (20 of 20 control).
The survivor inverts a bit of the key expander's reset value of ``rcon_q``, which every key load sets again before use.
A second mutant, a merge term that let a header's last beat past a full patch queue, survived the first run, and the ``patch`` run now ends with single segments behind a full patch queue, which catches it.
The figures are ``cycles_per_block_aes256`` 13.9854, ``cycles_per_block_aes128`` 9.9973, ``payload_gbps_aes256`` 39.40, ``payload_gbps_aes128`` 55.66 and ``handoff_cycles`` 6.

Not run here: gate-level simulation and crossings of the new netlists, which the level's full sign-off runs.
