# quad_agent

The port-quad access agent of a CXL switch. It takes request headers from four x16 port controllers, routes each by its port's HDM decoders or bus-number table, checks it against the port's peer-rights table and sends it toward the crossbar, redirecting refused requests to the host's upstream port. Completions for redirected requests are rewritten back to their requester. It is a flat ASAP7 block at 1.06 GHz with 16 SRAM macros.

**Status: not signed off.** RTL, testbench, reference model and protocol models are in, and the RTL is frozen (`runs/freeze.rst`). The flow on OpenROAD-flow-scripts has run from synthesis to GDS, and the whole sign-off command has run once on the final database (`signoff-1`, `runs/route-2.rst`): SIGNOFF FAIL, with 18 checks passed and 10 failed. Three of the ten (structure, crossings, grid) came from the configuration and the final stage and are mended; with that, ir passes too, in a partial run on the rebuilt final database. Routing, DRC, LVS, slack, clocks and electrical fail and stand in `signoff/pending`, with the floorplan check and the bus plan.

![Final quad_agent, run route-2](doc/figures/layout.png)

The final database of run `route-2` (commit `586d9f8` with the final-stage fix of the next commit), drawn by `make layout-picture` with the routing hidden: the macro array in the middle (target tables, the bus-table pairs and the rights tables from west to east), the tracker column east of it, and the station registers of the bus plan along the west and east edges. The core is 283.88 x 142.56 um. The router's 1,793 remaining violations lie almost all in two spots a few micrometres east of the west pins, by port 3 (south) and port 0 (north).

## Targets against results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Header rate, per port per cycle | at least 1.0 | 1.0 | bench `test=workload`, `make signoff-ci` |
| Completion rate, per port per cycle | at least 1.0 | 1.0 | bench `test=workload` |
| Header latency, west to east pins | at most 9 cycles | 7 | bench `test=latency` |
| Completion latency, east to west pins | at most 5 cycles | 5 | bench `test=latency` |
| Mutants caught | 85% of 30, 70% of 20 in control | 28 of 30, 20 of 20 | `make signoff-ci` |
| Line and branch coverage | 90% | 100%, 100% | `make signoff-ci` |
| Cells | about 50,000 planned, 100,000 limit | 72,586 at `DECODERS` = 4 (72,570 in `signoff-1`) | `place-4`, see `runs/synth-1.rst` |
| Placed setup slack at 943 ps, slow corner, ideal clocks | -47 ps or better | -5.1 ps (TNS -34.6 ps) | `place-4` |
| Setup and hold at 943 ps, SS and FF, routed | met | not met: setup -266.8 ps at SS (1,872 endpoints), hold -129.7 ps at SS and -106.6 ps at FF in func, -267.2 ps in shift | `signoff-1` (`route-2`) |
| Starting utilization | 56% | 56.0% (64.2% after the clock tree and at the final stage) | `place-4`, `cts-3`, `route-2`; outline in `runs/freeze.rst` |
| SLVT share | at most 25% | 5.6% of 99,453 cells on the final database | `route-2` (`make check-floorplan`) |
| Static IR drop | 2% per rail | 1.42% VDD, 1.48% VSS | `signoff run --only grid,ir,structure,crossings` on the final database of `route-2` after the supply fix |

The block is one flat level, so its own timing is its flat timing. Placement figures rest on placement parasitics, ideal clocks and the typical-only SRAM models with a 10% derate, so they are estimates; routed figures are the sign-off command's, on parasitics it extracted from the final database.

## Use

The test command is `make test`. CI runs it through `.ci/run`. It runs:

- `make lint`: Verilator lint of the RTL.
- `make signoff-ci`: `signoff run signoff/quad_agent.toml --only lock,design,bench,mutants,coverage`.
- `make ci-flow`: the flow through placement and timing repair (about 30 minutes on 8 threads), then the placement checks (unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supplies), the floorplan and scan check, each of the two also run once on a bad input that must fail, `signoff run --early` on the placed database, and the placement report.

Other targets:

- `make model`: the Murphi models of the ordering queue and the pipeline (needs the Debian package rumur). It runs outside CI.
- `make bench`: the bench's ten runs in Verilator on the kit's cell models (two fail, see Open).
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

Every failing sign-off item of `signoff-1`, and each own check that fails, has a row in `signoff/pending`.

- Routing: detailed routing of `route-2` stopped after its 16th round with 1,793 violations, so routing, DRC and LVS fail (415 shorts in the routing check, 153 DRC markers, 122 LVS shorts). Almost all lie where timing and hold buffers pack the cells to about 94% next to the west pins of port 3 and port 0; the region average that the floorplan check reads (61.1% in the west) does not show it. Detailed routing took 4 h 35 min on 10 threads.
- Timing is not met: setup -266.8 ps and hold -129.7 ps in func, hold -267.2 ps in shift, removal -8 to -10 ps at the core reset synchronizer in shift. The clock nets below the gates carry no wire rule or layer limit since `route-1`, their registers are clocked up to 185 ps after the ungated ones, and their clock pins see up to 227 ps of slew against 60. No repair or ECO has yet run on the routed database.
- Electrical: the scan enables of the HDM decoders' shadow registers see up to 0.78 ns of slew against 0.32.
- The west region's cell density is 61.1% against the 60% that the plan sets (`make check-floorplan` on the final database).
- The bus plan: 30 of its 100 items fail on the final database. The flow does not steer the segment nets to M4 and M6, the east header segments have hops of up to 171 um against 50, and their stations miss setup by up to 168 ps.
- `signoff-1` ran on the final database before the supply fix. The final stage was rerun with the fix and grid, ir, structure and crossings pass on it in a partial run; no complete run has been made on it.
- `make signoff` has not been run to the end from a clean checkout. A run in a fresh clone rebuilt synthesis, floorplan, placement and the clock tree with the same placement, byte for byte, as the working tree; routing takes about 5 hours.
- The cell count is 72,586 at the lowest decoder setting against about 50,000 planned. The planned size was corrected and the design neither padded nor cut (`runs/synth-1.rst`).
- Two mutants survive. One forces the bridge's write flag to 1 between accesses, when no slice reads it; the other inverts the clock of one queue entry's gate, so that the entry captures the same value half a cycle early while it is not yet valid. By that reasoning neither can change an output, but the sign-off command could not prove it. The bench gained a full-queue drain and reads under traffic that must leave every register unchanged; in throwaway copies they catch a queue that drains youngest first and a read taken for a write, which the old bench passed.
- `make bench`, the bench on the kit's own cell models in Verilator, fails `core_reset` (4 failures) and `mgmt_reset` (6), as it did before the new tests. The sign-off command's bench, on its own cell models, passes all 14 items. A probe with a plain model of the reset synchronizer's flop (DFFASRHQNx1) in place of the kit's made both runs pass, so the kit model under Verilator is the likely cause; it is not yet mended.
