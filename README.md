# quad_agent

The port-quad access agent of a CXL switch. It takes request headers from four x16 port controllers, routes each by its port's HDM decoders or bus-number table, checks it against the port's peer-rights table and sends it toward the crossbar, redirecting refused requests to the host's upstream port. Completions for redirected requests are rewritten back to their requester. It is a flat ASAP7 block at 1.06 GHz with 16 SRAM macros.

**Status: not signed off.** RTL, testbench, reference model and protocol models are in, and the RTL is frozen (`runs/freeze.rst`). The flow is written from synthesis to GDS on OpenROAD-flow-scripts, and has run through the clock tree and global routing. The clock tree now balances the gated branches and keeps the scan shift paths on one leaf (`runs/cts-3.rst`), and global routing of the full design ends with an overflow of 77 gcells (`runs/route-1.rst`). Detailed routing has been started but not finished, so there is no routed database, no GDS and no complete sign-off run yet.

![Placed quad_agent, run place-3](doc/figures/placement.png)

The placed block of run `place-3` (commit `d447fa6`): the macro array in the middle (target tables, the bus-table pairs and the rights tables from west to east), the tracker column east of it, and the station registers of the bus plan along the west and east edges. The core is 283.88 x 142.02 um.

## Targets against results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Header rate, per port per cycle | at least 1.0 | 1.0 | bench `test=workload`, `make signoff-ci` |
| Completion rate, per port per cycle | at least 1.0 | 1.0 | bench `test=workload` |
| Header latency, west to east pins | at most 9 cycles | 7 | bench `test=latency` |
| Completion latency, east to west pins | at most 5 cycles | 5 | bench `test=latency` |
| Mutants caught | 85% of 30, 70% of 20 in control | 28 of 30, 20 of 20 | `make signoff-ci` |
| Line and branch coverage | 90% | 100%, 100% | `make signoff-ci` |
| Cells | about 50,000 planned, 100,000 limit | 72,586 at `DECODERS` = 4 | `place-4`, see `runs/synth-1.rst` |
| Placed setup slack at 943 ps, slow corner, ideal clocks | -47 ps or better | -5.1 ps (TNS -34.6 ps) | `place-4` |
| Setup and hold at 943 ps, SS and FF, routed | met | not measured; after the clock tree -31.6 ps setup at SS and -2.0 ps hold at FF on placement parasitics, -201.1 ps setup and -109.8 ps hold on global-route parasitics | `cts-3`, `route-1`; no routed database yet |
| Starting utilization | 56% | 56.0% (58.2% after placement repair, 64.2% after the clock tree) | `place-4`, `cts-3`; outline in `runs/freeze.rst` |
| SLVT share | at most 25% | 0.5% after placement, 5.6% after the clock tree | `place-4`, `cts-3` |
| Static IR drop | 2% per rail | not measured | no routed database yet |

The block is one flat level, so its own timing is its flat timing. Placement figures rest on placement parasitics, ideal clocks and the typical-only SRAM models with a 10% derate, so they are estimates.

## Use

The test command is `make test`. CI runs it through `.ci/run`. It runs:

- `make lint`: Verilator lint of the RTL.
- `make signoff-ci`: `signoff run signoff/quad_agent.toml --only lock,design,bench,mutants,coverage`.
- `make ci-flow`: the flow through placement and timing repair (about 30 minutes on 8 threads), then the placement checks (unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supplies), the floorplan and scan check, each of the two also run once on a bad input that must fail, `signoff run --early` on the placed database, and the placement report.

Other targets:

- `make model`: the Murphi models of the ordering queue and the pipeline (needs the Debian package rumur). It runs outside CI.
- `make cases`: regenerates `tests/cases` from the Python reference model.
- `make synth floorplan place cts route final`: the flow on OpenROAD-flow-scripts, results in `build/flow`, a database saved for each stage. A stage reruns when the content of its inputs changes. Detailed routing runs on 10 threads, every other stage on 8.
- `make layout-picture`: the picture of the final database in `doc/figures/layout.png`.
- `make place-report`: timing and the H3 path of the placed database.
- `make check-floorplan`: the placed design and the flow settings held to the floorplan and scan targets (utilization, SLVT share, region density, keep-outs, pin sides and layers, macro orientation, chains, routing layers). `CHECK_DB=` names another database, such as the final one.
- `make unit-count`: a second synthesis with the hierarchy kept, and the cells of each unit.
- `make xcheck`, `make scan-sim`, `make bus-plan`: the project's own checks (four-state simulation after reset in Icarus, scan shift through every chain of the placed or final netlist, the routed database against the bus plan). Each has a `-fail` target that runs it on a broken input and passes only when the check reports that input.
- `make signoff`: rebuilds the design to GDS, then runs the whole sign-off command and the own checks, the floorplan check on the final database. It takes hours and runs outside CI. It has not yet been run to the end from a clean checkout.

## Tools

OpenROAD-flow-scripts with the ASAP7 platform, Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout, rumur, Python 3 and the installed sign-off command `signoff`, which is the project's sign-off.

## Documents

- `doc/plan.rst`: the specification, with floorplan and clocking.
- `doc/interface.rst`: ports, formats, registers and the outcome where requests meet.
- `doc/design_review.rst`: review findings and their fixes.
- `doc/model.rst`: the protocol models and what they found.

## Runs

`runs/runs.csv` lists the runs and `runs/*.rst` records each run that decided something.

## Open

- Detailed routing of the full design has not finished. Its first pass, on 14 threads, left 85,668 violations after the first of its rounds and was stopped in the second at the end of the session, with 42 GB in use; the route stage now gives it 10 threads. With no routed database there is no GDS, no extracted timing, IR drop or DRC, no complete `signoff run`, no `runs/signoff.csv`, and the bus plan, scan shift and floorplan checks have not run on a final database. On the clock-tree database the scan shift passes through all eight restitched chains (`runs/cts-3.rst`).
- Timing is not met after the clock tree. `cts-3` ended at -31.6 ps setup and -2.0 ps hold on placement parasitics; on global-route parasitics the route stage read -201.1 ps setup and -109.8 ps hold, with the core clock's latency spread to 603 ps behind the clock gates, so the routed clock below the gates and the long data wires need work (`runs/route-1.rst`). The repair after global routing ran 71 minutes without converging and is skipped; no repair or ECO has yet run on the routed database.
- The west region's cell density is 61.1% after the clock tree and its repairs, against the 60% that the plan sets for placement (`make check-floorplan CHECK_DB=build/flow/results/4_cts.odb`).
- The bus plan asks for 90% of each segment's wire on M4 and M6. The flow does not steer the segment nets to those layers.
- `make signoff` has not been run to the end from a clean checkout. A run in a fresh clone rebuilt synthesis, floorplan, placement and the clock tree with the same placement, byte for byte, as the working tree; it was stopped during routing when the route stage changed.
- The cell count is 72,586 at the lowest decoder setting against about 50,000 planned. The planned size was corrected and the design neither padded nor cut (`runs/synth-1.rst`).
- Two mutants survive (the bridge's write flag between accesses, and the inverted clock of one queue entry's gate). Neither is thought to change an output, but the sign-off command could not prove it.
