# Top-level testbench: every short-frame case with both library lists on the release RTL

`python3 tests/run_tb.py --lib both --jobs 5` ran the 52 cases that are not
full-size on commit `2e73f42`, whose RTL is that of the release: the
pairing state machine and the settings lock of `regs_sdram` with their far
registers taken last (both proven equal to their previous forms, see
`runs/pnr-16-late-select`). Each case runs with the ASIC models and with the
ECP5 wrappers; it passes only when it passes with both lists and the two
give identical records. `tests/known_misses.txt` lists no case.

```
build with rtl/lib/asic.f took 61 s
build with rtl/lib/ecp5.f took 71 s
cases took 4470 s
52 passed, 0 failed
```

The run shared the machine with up to nine place-and-route runs, the netlist
build and the unit suites. The 104 simulations took 21,681 s in all, from
5 s to 508 s (`rois_128_row` with the ASIC list).

The cases are those of `runs/tb-05-all-cases`, and every one passed. The
nine clock-loss cases started their first pair 0.69 to 1.17 frame periods
after the clock returned (limit 2), the figures of `runs/tb-05-all-cases`.

## Not run here

The full-size scenes (`--full`) are recorded in
`runs/tb-08-full-size-rate`.
