# Short-frame cases at 70 levels: all 67 pass with both library lists

Every short-frame case of `tests/cases/tb` was run at 70 levels on commit
`6e2a0d0` (the release 1.1 RTL), each library list in a worktree with a
build folder of its own:

    python3 tests/run_tb.py --lib asic --jobs 3
    python3 tests/run_tb.py --lib ecp5 --jobs 4 <the 67 short cases in reverse order>

| List | Passed | Failed | Not run |
| --- | ---: | ---: | ---: |
| ASIC | 67 | 0 | 0 |
| ECP5 | 67 | 0 | 0 |

Every record, disparity map and window list equals the bit-exact model's.
The runs shared the machine with the
full-size simulations, place and route and CI. The cases include the
70-level cases (`near_band`, `near_scale_24`, `near_no_scale`,
`registers_70_levels`), the drop cases at domain resets, the capture phase
cases and every `reset_edge_*` case.
