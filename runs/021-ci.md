# Run 021: CI runs of release 1.1

`.ci/run` from a clean clone with an empty HOME, three times during the
work on release 1.1.

| Commit | Result | Time | Sharing the machine |
|---|---|---|---|
| `d6934f0` | every stage passed | 28 minutes | two place and route trials (eight nextpnr jobs) and out-of-context runs |
| `a55704e` | failed in `flow-test`, exit code 2 | about 7 minutes | one place and route job |
| `000e33e` | every stage passed, 6 of 6 planted faults caught | 24 minutes | one place and route job |

```
FAILED tests/mutants/test_mutants.py::test_flow_check_fails_on_a_waived_timing
FileNotFoundError: [Errno 2] No such file or directory: 'flow/ooc.sh'
1 failed, 82 passed in 55.99s
```

Cause: `scripts/check_flow.py` had started to scan `flow/ooc.sh` for
weakening options at `c195e8a`, but the planted-fault test copies the flow
files into a scratch folder without it, and the script stopped with an
exception. The fix copies the script in that test, and the flow check now
reports a missing script as a failure, with a test of its own. The release
run of `b0a2cdc` does not run `flow-test`, so its figures are unaffected.

The last run is 4 minutes over the aim of 20 minutes (README, Known issues).
