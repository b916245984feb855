# Run 029: CI runs of release 1.3

`.ci/run` from clean clones under `/var/cache` with an empty HOME.

| Commit | Result | Time | Sharing the machine |
|---|---|---|---|
| `3f5922e` | every stage passed, 6 of 6 planted faults caught | 11 minutes | the four place and route jobs of run 027 |
| `0281973` | every stage passed, 6 of 6 planted faults caught | 11 minutes | the rebuild of `0281973` (run 028) |

`3f5922e` holds the pad registers, the spread check with its bad inputs, the
pad table tests and the clean-tree check, but not the pass copy change of
`69bb7cd`. `0281973` is the document commit that follows the release, with
the build inputs of `69bb7cd`.

```
192 passed in 154.00s (0:02:34)
mutants: 6 passed, 0 failed
ci: every stage passed
exit 0 seconds 646
```

The same lines at `0281973` end with `exit 0 seconds 684`.

The 192 flow tests include `tests/flow/test_sdram_pins.py`, whose bad inputs
(a seed above 2.7 ns, one 1 ps above it, a missing SDF, a missing or doubled
data bit, unparsed lines, a truncated SDF and budgets without their bound
row) each make `scripts/sdram_pins.py` fail, and `tests/flow/test_pack.py`,
which shows `make clean-tree` failing on a dirty scratch repository.
