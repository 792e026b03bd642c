# Findings of the Murphi models

Two models check the ordering of segments through the connection state. `seg_order.m` works at the level of messages between the dispatcher, the scoreboard, the state unit, the key store and the lanes. `state_pipe.m` follows the top's `conn_state` pipeline cycle by cycle. Both are run by `make model` through `run.sh`, which compiles rumur's output with `-O2 -mcx16`, stops a run after five minutes, and then reverts each rule below to check that its counterexample still appears. The whole run takes about 7 minutes on 4 threads.

## Segment ordering model

The model has 2 connections, 2 lanes of two jobs each (running and next), 3 non-retransmitted segments a connection in messages of 1 to 3 segments, one retransmission and one key commit attempt. Connections and lanes are scalarsets. The host may send any legal sequence of kinds on each connection, interleaved in any order, and the dispatcher may place a segment in any lane with room. A lane looks up its key, requests the state, works, and then saves on `sv_` or sends its tag on `tag_`. The state unit answers or holds each state request from the scoreboard entry, and a release happens when the top accepts the save or the tag.

Each segment carries its message and segment number as its data, and a save stores them as the state word. We check:

- at most one segment of a connection holds the state at a time
- a middle or last segment loads exactly the state that the previous segment of its message saved
- the segments of a connection take the state in descriptor order, so a first or single segment never overtakes the end of the previous message
- no deadlock (rumur's `stuck` mode, with a final rule enabled only when all traffic has drained)
- a key commit is accepted only while no segment of that connection is in flight, retransmissions included
- a segment always encrypts under the key that was current when its descriptor was accepted
- a state request, save or tag that the scoreboard entry does not expect is an error

| run | states | rules fired | time | result |
|---|---|---|---|---|
| 2 connections, 2 lanes | 4,862,137 | 18,250,708 | 70 s (4 threads) | no error |

A first version with 3 lanes and a separate descriptor port stage explored 74 million states in 30 minutes without finishing. The model was therefore cut to 2 lanes, and the port stage was merged into the dispatcher's register. Two lanes of two jobs can already hold an owner and its waiter in one lane or in two, which is where requests collide.

## Ordering rules

### Scoreboard entry

An entry with only an owner bit and a waiter lane cannot tell the owner's state request from the waiter's when both segments sit in one lane. Each of the 256 entries therefore holds:

| field | bits | meaning |
|---|---|---|
| `owner` | 1 | a non-retransmitted segment holds or will take the state |
| `owner_lane` | 2 | lane of that segment |
| `taken` | 1 | the owner has been answered |
| `waiter` | 1 | a second segment is queued for the state |
| `waiter_lane` | 2 | lane of that segment |

The state unit handles a state request from lane L for connection C as follows:

- `owner` set, `owner_lane` = L and `taken` clear: the request is the owner's. It is answered (all-zero state for a first or single segment) and `taken` is set.
- otherwise `waiter` set and `waiter_lane` = L: the request is the waiter's and is held in that lane's request register.
- anything else is a protocol error.

Because a lane issues its requests in job order, an owner and a waiter in the same lane are told apart by `taken`. On release (save accepted on `sv_` or tag accepted on `tag_`, from `owner_lane` with `taken` set) the waiter is promoted: `owner_lane` takes `waiter_lane`, `taken` is cleared and `waiter` is cleared, and a held request of that lane is then answered. Without a waiter the entry is cleared. A further segment of a busy connection holds the dispatcher only while `waiter` is set, so the dispatcher moves on at the release and need not wait until the promoted segment has loaded.

**Counterexample** (`PLAN_TABLE`). Two single-segment messages of one connection are both dispatched to lane 1, the first as owner (running) and the second as waiter (next). The first segment's state request comes from lane 1, matches the waiter lane and is held. Nothing can release the connection, so the engine deadlocks.

### Key commit busy check

A connection is busy from the cycle its descriptor is accepted on `desc_` until the last output of its job has been accepted. For a retransmission that is `ct_last`, and for any other segment both `ct_last` and the save or tag. The check compares the commit's connection with the dispatcher's accepted descriptor and with every job recorded for the four lanes, retransmissions included. A descriptor accepted in the same cycle as the check counts as in flight, so that commit answers SLVERR.

**Counterexample** (`BUSY_FROM_TABLE`). A single segment of connection 1 is accepted on `desc_` but not yet dispatched, so the scoreboard shows no owner. A commit for connection 1 checked against the scoreboard is accepted, and the segment then runs under a key that changed after its descriptor. A retransmission running alone fails the same way, because it never enters the scoreboard.

### Dispatch during invalidates

From the cycle a commit is accepted until all four lanes have taken its `kinv_`, the dispatcher accepts no descriptor of that connection. A lane must apply an invalidate that it accepted before it looks up the key of any job that it accepts later.

**Counterexample** (`DISPATCH_DURING_KINV`). A commit for connection 1 is accepted, a new segment of connection 1 is accepted and dispatched to lane 1, and lane 1 looks up its key before taking the invalidate. Had lane 1 held the old key of connection 1, the segment would have been encrypted under it.

### Lane request order

A lane issues its key and state requests in job order. The next job may fetch its key and request its state once the running job holds both, which hides the hand-off behind the running job. A held waiter request stays in its lane's request register, and the state unit keeps answering the other lanes.

## Connection-state pipeline model

`state_pipe.m` fires one rule per clock cycle and follows every register of the path from a lane's save to another lane's load. It has 2 connections, 2 lanes of two jobs each and 3 segments a connection. In any cycle the host may offer a legal descriptor, a working lane may finish its segment, and a dispatch may pick any lane with room. Everything else is determined by the registers.

An uncontended hand-off runs as follows, counted from the cycle the save is accepted:

| cycle | save path | scoreboard | load path |
|---|---|---|---|
| 0 | save accepted on `sv_` into the lane's capture flop | | waiter's request already held |
| 1 | macro write from the capture flop | release reads the entry | |
| 2 | | entry written, waiter promoted and its request granted | |
| 3 | | | macro read |
| 4 | | | read data flop |
| 5 | | | load flop of the lane |
| 6 | | | state accepted on `ld_` |

The three state macros take one access a cycle. A save in any capture flop wins the access, and a read is granted only when no capture flop is full. A lane's `sv_ready` is the inverted valid bit of its capture flop.

The scoreboard takes one operation a cycle, in the order releases, state request lookups, dispatches (lowest lane first within a kind). An operation reads its entry into a stage register in one cycle and writes it back in the next. The dispatcher picks the lane when the entry is written, and a held descriptor issues its operation again.

We check that every middle or last segment loads the state its predecessor saved, that the state is taken in descriptor order, that every reachable state can still drain all traffic (a liveness property, which covers deadlock and livelock), and that an uncontended hand-off takes at most 8 cycles.

| run | states | time | result |
|---|---|---|---|
| 2 connections, 2 lanes | 900,043 | 131 s (4 threads, most of it in the liveness proof) | no error |
| hand-off limit set to 6 | 900,043 | 150 s (2 threads) | no error |
| hand-off limit set to 5 | | | fails at 6 cycles |

The uncontended hand-off is therefore 6 cycles against the 8 allowed. Each save that is written first, each release issued first and each read granted to another lane can add one cycle.

### Scoreboard bypass

The entry that the write stage produces is forwarded to an operation that reads the same connection in that cycle. This needs one 8-bit compare and a 7-bit multiplexer, and it is the only bypass the pipeline needs beyond saves first.

**Counterexample** (`NO_TABLE_BYPASS`). The owner's lookup for connection 1 writes `taken` in cycle 6. The dispatch of a second segment of connection 1 read the entry in cycle 5 and writes it back in cycle 7 with `taken` clear and itself as waiter. The waiter's lookup then matches the owner lane with `taken` clear and is answered as the owner's, so two segments hold the state, and the owner's release finds an entry that it does not own.

### State request registers

Each lane has its own request register in the state unit. A lookup that finds the request to be the waiter's leaves it held there, and the lookup and read arbiters skip held requests. The release that promotes the waiter grants its held request directly.

**Counterexample** (`QUEUED_REQUESTS`). State requests are served from one queue in arrival order. Lane 0 runs a single segment of connection 1 with the first segment of connection 0 (owner) behind it. Lane 1 receives the middle segment of connection 0 (waiter) and requests the state at once. The waiter's request reaches the head of the queue and is held, and the owner's request, made later, waits behind it. No state ever drains.

## Why larger sizes add nothing

A job waits only for the jobs ahead of it in its lane and for the owner of its connection, and both were dispatched before it. The payload stream is in descriptor order as well. The oldest unfinished segment therefore always has its payload, its lane and its state, and can finish. More connections, lanes or segments add interleavings but no new kind of wait.

## Left out of the models

- payload beats and the staging buffers (covered by the argument above)
- the ciphertext merge and the order of segments on `m_axis_seg_`, which is free between lanes and identified by `tuser`
- the tag store, the patch records and the rule that a patch follows its header
- key fetch latency and the key cache replacement policy (the cache never has to evict at this size)
- AXI4-Lite, the clock crossing and the resets
- in the pipeline model, keys, retransmissions and key commits, which use no state macro
- in the pipeline model, lanes 2 and 3, so the added cycles under contention from four lanes are reasoned above and not checked
- in the pipeline model, `ld_ready` low and a held `tag_`, since the lane takes its load and the tag store takes its tag at once

A first or single segment takes a macro read slot in the pipeline model and its answer is replaced by zero. The RTL may answer it without a read, which only shortens the path.

## Bench cases

| case | from | stimulus | check |
|---|---|---|---|
| owner and waiter in one lane | `PLAN_TABLE` | two single-segment messages of one connection back to back, with the other three lanes held busy by long segments so that both go to one lane. Repeat with a first and a last segment | both segments finish, the second loads after the first's tag, tags correct |
| commit against an accepted descriptor | `BUSY_FROM_TABLE` | a key commit for connection C in the cycle after a descriptor of C is accepted, and in the same cycle | SLVERR, KEY_REJECT counts, the segment encrypts under the old key |
| commit during a retransmission | `BUSY_FROM_TABLE` | a key commit for C while only a retransmitted segment of C is queued or running | SLVERR, the retransmission is correct |
| segment during invalidates | `DISPATCH_DURING_KINV` | with C's key cached in a lane, commit a new key for C and offer a descriptor of C at once | the descriptor waits for the commit response, the segment uses the new key |
| dispatch beside a lookup | `NO_TABLE_BYPASS` | two segments of one connection with 0 to 8 idle cycles between their descriptors, the lanes otherwise idle | both finish in order, ERR_ORDER stays 0, output correct |
| waiter requests before its owner | `QUEUED_REQUESTS` | a long single segment of C1, then the first and the middle segment of C0, arranged so that the first goes behind C1's segment in one lane and the middle to an idle lane | all three finish, the middle loads the first's save |
| uncontended hand-off | hand-off limit | two segments of one connection on two otherwise idle lanes, the second requesting before the first saves | HANDOFF_MAX reads at most 8 (6 expected) |
