# Run 039: the link error flag's fault in CI

Planted-fault runs of commit `9e135af` (release 1.6 and its document commits),
`788d172` and `ff7ac08`, with `scripts/mutants.py` on the running machine and
`.ci/run` from a clean clone with an empty HOME. They decided which
top-level runs must join CI so that a fault in the column feed's per-event
link error flag fails it.

## The fault

`rtl/column_feed.sv`, line 389, ORs each column's error into the link error
flags of the event:

```
old: error_event = checked_first ? error_now : (event_link_error | error_now);
new: error_event = checked_first ? error_now : (event_link_error & error_now);
```

With the AND, a flag stays set only when every column of the event had its
link in error. A link whose first error comes after column 0 loses its flag
in the record of that event (record bits 19 to 22) and the CRC-16 changes.
The next events keep their flags, because a link with an error stays zeroed
from the first column of each of them. The towers are zeroed as before,
since `zero_now` does not use the flag.

## Which check sees it

One-row tables in `/tmp`, run on `9e135af` before the change to the
planted-fault script, each planting the fault into a copy of the tree:

| Check | Result | Time |
|---|---|---|
| `tb/top/run.sh --case smoke` (CI's top-level run) | MISSED, the smoke case has no link error | 3 min 51 s |
| `tb/top/run.sh --case link_parity` | caught, events 1 and 2 mismatched, differing bits 22 and 20 and the CRC-16 | 3 min 58 s |
| `tb/top/run.sh --case link_crc` | caught, events 1 and 3 mismatched | 3 min 52 s |

Both cases belong to `--suite`, so the release run would have shown the
fault, but CI did not run them. Their records with the fault, from the log of
M7 below:

```
link_parity  event 1  got links 0000, expected links 1000 (link 3, parity and CRC at column 50)
link_parity  event 2  got links 1000, link 1 (parity at column 29) missing
link_crc     event 1  got links 0000, expected links 0001 (link 0, CRC in block 9)
link_crc     event 3  got links 0001, link 2 (CRC in block 13) missing
run.sh: FAILED link_crc (case): 181 passed, 2 failed, exit code 1, 66 s
run.sh: FAILED link_parity (case): 183 passed, 2 failed, exit code 1, 68 s
```

## Change

`788d172` adds the fault as row M7 of `tests/mutants/table.csv` with the
check `tb/top/run.sh --jobs 2 --case link_parity --case link_crc`. The
planted-fault stage used to run checks only on planted copies, so the two
cases would not have run on the tree as it is, and a check that always
failed would have counted as a catch. The stage now runs each distinct check
once on unplanted copies, side by side, and fails without planting when one
fails or times out. Its scratch-table tests fail it on a baseline that fails
and on one that times out, and count a check that passes with the fault
planted as a miss.

## Results

`make mutants` on `788d172` on the running machine, nothing else running:

```
mutants: baseline 1 passed      (tb/unit/control/run.sh)
mutants: baseline 2 passed      (tb/unit/lanes/run.sh)
mutants: baseline 3 passed      (scripts/check_flow.py)
mutants: baseline 4 passed      (link_parity 185 passed, link_crc 183 passed, 0 failed)
mutants: M7 rtl/column_feed.sv:389 bitwise_or_to_and: running bash tb/top/run.sh --jobs 2 --case link_parity --case link_crc
mutants: M7 caught (exit code 1)
mutants: 7 passed, 0 failed
real	11m11.142s
```

The stage took 2 min 39 s with six rows and no baseline before the change.
`.ci/run` from a clean clone of `788d172` with an empty HOME passed in
15 min 39 s with nothing else running. The log times showed why: the
control testbench's baseline took 300 s before any fault was planted, and M7
started only after the six other rows, at 361 s.

`ff7ac08` starts the baseline first and runs it beside the planted checks,
three planted checks at a time, and reads the baseline's verdict before it
counts any catch. `make mutants` then took 4 min 19 s, nothing else running:

```
baseline-1 start +0 end +251     baseline-4 start +0 end +218
M7 start +45 end +259            mutants: 7 passed, 0 failed
real	4m19.008s
```

`.ci/run` from a clean clone of `ff7ac08` with an empty HOME passed in
9 min 27 s with nothing else running: every stage, the four baselines and
7 of 7 planted faults caught, M7 among them.

## Not checked here

No RTL changed, so no place and route, release stage or coverage run was
made. Only this one fault was planted; the other top-level cases and
scenarios still run only in `make release` (README, Known issues).
