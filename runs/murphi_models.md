# Murphi models of the strip row protocol

`make model` builds and runs the two models in formal/ with rumur
2025.02.02 (Debian package), compiling the generated checkers with -O2
-mcx16 and three checker threads, then runs nine variants that each break
one rule and must each end in their own counterexample. The models are
those of commit 5ff4a40, unchanged since.

```
row_protocol: pass, 6802392 states, 37012656 rules fired in 109s.
strip_pipeline: pass, 285182 states, 355154 rules fired in 6s.
watchdog_restart: fails as intended (eye did not relock at the next frame)
mailbox_after_fault: fails as intended (eye did not relock at the next frame)
schedule_bound: fails as intended (invariant "reads resident" failed)
active_lines: fails as intended (invariant "reads resident" failed)
window: fails as intended (invariant "reads resident" failed)
lead: fails as intended (invariant "reads resident" failed)
reset_replay: fails as intended (mailbox read after it was released)
read_end: fails as intended (invariant "reads resident" failed)
gray_count: fails as intended (count seen out of order)
```

The first runs of the row protocol model found four faults in the protocol
as first specified: the watchdog was not restarted when the mailbox was
taken, a mailbox seen in a fault cycle was lost, the schedule check had no
upper bound against a stale C0, and the window could hold a slot that the
next frame's row 0 overwrites unless V_ACTIVE + LEAD + 1 < HOST_ROWS. The
rules were changed in the specification and the RTL (commit 5ff4a40), and
the variants above keep each old rule as a counterexample. The sizes, the
abstractions and what the models leave out are in Strip row protocol models.

| Model | With the rules as first specified | With the changed rules |
|---|---|---|
| row protocol | counterexamples (variants watchdog_restart, mailbox_after_fault, schedule_bound, active_lines) | pass, 6.8 million states, 109 s |
| strip pipeline | not rerun with the old rules | pass, 285,182 states, 6 s |

Each model runs well under the five-minute limit. The whole target takes
about 6.5 minutes because of the variants.

`make model` was run again with the release RTL in the tree (the models do
not depend on it): row_protocol passed with 6,802,392 states in 115 s,
strip_pipeline with 285,182 states in 5 s, and all nine variants failed as
intended, in 6 minutes 11 seconds for the whole target on a shared machine.
