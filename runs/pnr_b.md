# Full-size place and route of variant B

Variant B was synthesized on commit 5d1c1ae (`make synth-b`) and placed and routed with the settings of variant A's run 19 (`runs/pnr_a.md`): RAMs locked by `flow/floorplan.py`, `--no-tmdriv --router2-alt-weights`, seed 2 and `--timing-allow-fail`.

## Run 1: shell locked to variant A's placement

`SHELL_LOCK` named the shell dump of variant A's run 19. `flow/shell_lock.py` refused it before placement (the dump's path shortened):

```
shell_lock: 56 problems with shell_placement.txt:
  shell cell u_shell.slice_group_TRELLIS_FF_Q_7 is not in the dump
```

All 56 were registers of the register file (`group_delay` of groups 1 and 2, `slice_group`) that variant A's core leaves unread. The shell netlist is the same for both variants, but `opt_clean` after the join of shell and core dropped those registers from variant A only. The join no longer runs `opt_clean` (commit 2b815e5), so the shell is the same cell for cell in both joined netlists; a new reference placement of variant A is needed before the lock can be used.

## Run 2: shell not locked

| Resource | Used | Available | Share |
|---|---|---|---|
| TRELLIS_COMB | 64,907 | 83,640 | 77% |
| TRELLIS_FF | 53,340 | 83,640 | 63% |
| DP16KD | 188 | 208 | 90% |

The placed wire length was 594,521, against 548,885 for variant A, and the router fell to 4,354 overused wires at iteration 70. It was stopped at 1,719 overused wires after 419 iterations, still falling.

![placement of variant B, run 2](pnr_b_placement.png)

The picture shows the share of used logic bels per tile, darker where fuller.
