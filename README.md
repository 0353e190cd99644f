# quad_agent

The port-quad access agent of a CXL switch. It takes request headers from four x16 port controllers, routes each by its port's HDM decoders or bus-number table, checks it against the port's peer-rights table and sends it toward the crossbar, redirecting refused requests to the host's upstream port. Completions for redirected requests are rewritten back to their requester. It is a flat ASAP7 block at 1.06 GHz with 16 SRAM macros.

**Status: not signed off.** RTL, testbench, reference model and protocol models are in. The physical flow scripts are written but have not yet run through placement on this design, so there is no layout picture and no timing result yet.

## Targets against results

| Target | Limit | Measured | Source |
|---|---|---|---|
| Header rate, per port per cycle | at least 1.0 | 1.0 | bench `test=workload`, `signoff --only bench` |
| Completion rate, per port per cycle | at least 1.0 | 1.0 | bench `test=workload` |
| Header latency, west to east pins | at most 9 cycles | 7 | bench `test=latency` |
| Completion latency, east to west pins | at most 5 cycles | 5 | bench `test=latency` |
| Setup and hold at 943 ps, SS and FF | met | not measured | flow not run yet |
| Starting utilization | 56% | not measured | flow not run yet |
| SLVT share | at most 25% | not measured | flow not run yet |
| Static IR drop | 2% per rail | not measured | flow not run yet |

## Use

The test command is `make test` (lint, then `signoff run signoff/quad_agent.toml --only lock,design,bench`). CI runs it through `.ci/run`.

- `make lint`: Verilator lint of the RTL.
- `make model`: the Murphi models of the ordering queue and the pipeline (needs the Debian package rumur). It runs outside CI.
- `make cases`: regenerates `tests/cases` from the Python reference model.
- `make synth floorplan place`: the flow on OpenROAD-flow-scripts, results in `build/flow`.

## Tools

OpenROAD-flow-scripts with the ASAP7 platform, Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout, rumur, Python 3 and the installed sign-off command `signoff`, which is the project's sign-off.

## Documents

- `doc/plan.rst`: the specification, with floorplan and clocking.
- `doc/interface.rst`: ports, formats, registers and the outcome where requests meet.
- `doc/design_review.rst`: review findings and their fixes.
- `doc/model.rst`: the protocol models and what they found.

## Open

See `signoff/pending` and `tb/pending`. The flow through placement, its CI stage, the early sign-off run, mutants and coverage are not in CI yet.
