# Bank engine unit test

This testbench runs the four bank engines on one column stream and checks
every jet and every close against the reference model, bit for bit and cycle
for cycle. `gen_vectors.py` takes the seeds and cone sums from
`mhtmodel.algorithm` and stops when they differ from a short reference of its
own, written from the specification.

## Running

```
tb/unit/bank_engine/run.sh
```

`run.sh` writes the vectors into `build/bank_engine/unit/vectors`, builds the
testbench with Verilator (`--binary --timing`) and with Icarus (`-g2012`) and
prints the testbench's own `N passed, M failed` line for each. It exits
non-zero when a run fails, does not build or prints no summary.

| Variable | Default | Effect |
|---|---|---|
| `ENGINE_SIMULATORS` | `verilator icarus` | Simulators to use |
| `ENGINE_BUILD` | `build/bank_engine/unit` | Build and log directory |
| `ENGINE_RTL` | `rtl` | RTL directory, used by the planted faults |
| `ENGINE_SEED` | 1 | Seed of the random events |
| `ENGINE_RANDOM_EVENTS` | 12 | Number of random events |

## Timing

A seed in column `c` of an event whose column 0 enters in BC `b` is decided
in BC `b + 4 + c` for columns 4 to 59, and in the seam BCs `b + 64` to
`b + 71` for columns 60 to 63 and 0 to 3. Its jet leaves 7 cycles after
pass 0 of that BC. The close of a whole event leaves 8 cycles after pass 0 of
BC `b + 71`, one cycle after the last seam jets.

An event is open from its column 8 until its column 63. When a column that
does not follow (valid low, a column number other than the next, or a
column 0) arrives in BC `x` while the event is open, its jets decided up to
BC `x - 1` still leave, and a close with `drop` set and the event's tag
leaves 8 cycles after pass 0 of BC `x`. That is one BC after a normal close
would follow the last decisions. A break before column 8, a core reset and a
restarted pass count give no close.

## What is checked

| Case | Checks |
|---|---|
| Directed events | Ties in each half of the window, ties across bank boundaries and the seam, seeds on the first and last row of every engine with halo rivals, seam columns 60 to 3 followed by columns 4 to 8, the cone offsets, the densest packing (108 seeds), saturation, a full 255 event and an empty one |
| Random events | Sparse, noise, plateau and high events with random seed and HT thresholds, one followed by 11 empty BCs |
| Event seen from column 37 | No jets and no close |
| Core reset in the seam of an event, then a restarted pass count | The seam jets decided from two BCs before the reset on and the close are flushed, and the next event runs normally |
| Drop closes | An event cut at column 41 by a gap, a skip from column 30 to 33, a column 0 at column 41, column 8 repeated two BCs after the previous seam close, column 63 in place of 62, a missing column 63 and valid low at column 46. Each gives one drop close per engine in its cycle, with the event's tag |
| Events after a drop | The event started by the breaking column 0 and the events after each break give exactly their own jets and a normal close |
| No close | Breaks at column 4 (by a column 0, during the previous event's seam), at column 5 (by a column 0) and at column 8 (by a gap), a core reset at column 36 and a restarted pass count at column 41 of an open event |

Every jet is checked for its engine, lane, row, column, raw energy, flag and
tag, and every close for its tag, its `drop` bit and, for a normal close, its
HT threshold. The HT threshold of a drop close is not checked, as the sums
take theirs from column 0. A jet or close that is not expected fails, as does
an expected one that does not appear on all four engines. A jet that carries
the tag of a dropped event after its drop close fails, until a column 0 takes
that tag again.

## Faults

An engine that sends jets at a drop decision fails as unexpected jets at six
of the seven drops, and an engine that sends no drop close fails at every
drop as a missing close.
