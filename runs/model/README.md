# Protocol model runs

These runs check the alignment slot protocol and the register protocol described in the protocols part of the specification. You repeat them with `make model`, which runs `proto/run.sh`. It builds each model with rumur v2025.02.02, compiles the generated C with `cc -O2 -mcx16 -lpthread`, and runs it with a limit of 300 s. Every model is run once as written and once for each broken rule, and the script fails if a correct model finds an error or a broken one does not. The figures below are from the last run on a 16-thread machine, where the whole target took 2 min 37 s, most of it in the C compiler.

## Results

| Run | Rule | Expected | Outcome | States | Rules fired | Time |
|---|---|---|---|---|---|---|
| slot | as specified | no error | no error | 23,595,889 | 38,052,097 | 32 s |
| slot_learn | learns before the first bunch-counter reset | counterexample | counterexample | 20,776 | 36,934 | 0 s |
| slot_recheck | no core recheck of the words read | counterexample | counterexample | 10,790 | 21,078 | 0 s |
| slot_unlock | never unlocks | counterexample | counterexample | 68,555 | 116,074 | 0 s |
| slot_confirm | no slot writes in CONFIRM | counterexample | counterexample | 301,876 | 464,060 | 1 s |
| reg | as specified | no error | no error | 255,565 | 758,604 | 4 s |
| reg_sessions | first session rules | counterexample | counterexample | 29,199 | 68,819 | 0 s |
| reg_lifetime | lifetime of 3 at 2 bits | counterexample | counterexample | 3,561 | 7,805 | 0 s |

The counts of the broken runs change from one run to the next, because a run stops at its first error and the threads reach it in a different order. The broken runs use one thread so that each prints its shortest trace.

## Slot protocol

The first version of the model treated a word that had aged out of the four-orbit label window as a CRC failure. With that, the missing CONFIRM writes were not found. An old frame still passes the CRC, so the label now keeps its BCN when it ages out, and the run without CONFIRM writes then failed:

```
Assertion failed: slot_confirm.m:535.5-536.61: good record carries data of another crossing or orbit
```

Its trace is a corrupted frame, a restart of node 0 at the other word boundary, 11 crossings for the receiver to lock again, and a late first frame. The slot still held a frame with the same BCN from an earlier orbit, and the tag written after it matched. The receiver now writes both slots in CONFIRM before it locks.

The learning rule failed in two ways over the runs. In most runs, the last one too, every record of a wrongly learned receiver stays flagged (`records did not recover after the last fault`). In one earlier run a late frame came on top, and a good record carried the previous orbit's frame of the wrong carrier, because the wrong orbit offset made its tag match. The run script accepts either error for this run, and the reg_sessions run accepts both of its errors (`host request rejected as old` or `host received the response of another request`).

Recovery was measured by lowering the quiet count with 2 faults. At 13 crossings the model fails with `records did not recover after the last fault`, and at 14 it passes. The committed model uses 16 crossings and 3 faults.

## Register protocol

Two rules of the first version failed while the model was written, before the runs above:

| Case | Before | After |
|---|---|---|
| reply to a delayed request | sent with a fresh lifetime, later matched a wrapped sequence number (`host request rejected as old`) | lifetime covers a request and its reply |
| OPEN reply meant for an earlier host start | accepted, the new host got the old session and its cache (`host received the response of another request`) | host takes the OPEN sequence from a millisecond counter |
| session issued after current, judged by serial arithmetic | rejected as stale until the issued number wrapped onto current (`host request rejected as old`) | only the latest issued session becomes current, OPEN skips current |

## Checks seen to fail

The run script was run on bad input from temporary copies in the build folder. It failed with `rumur not found` when rumur was not on the path, with `time-out after 1 s` at a limit of 1 s, with `expected ..., got exit 0` when a broken run was given the correct rule, with `build` on a model with a syntax error, and with the wrong message when the expected error was changed. Each model assertion was made to fire by a changed copy of the model (never locking, accepting any newer sequence, accepting any session, retrying while a reply is in flight, a channel of 2, a unit that never leaves reset for the liveness property).

## Not checked

The branch of the run script that reports a run without a state count was not made to fire. The Ethernet domain reset rule of the register protocol is not in the model. The CRC is abstract in the slot model, so a mixed frame whose CRC happens to pass is not covered.
