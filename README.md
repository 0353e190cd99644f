# quad_agent

The port-quad access agent of a CXL switch. It takes request headers from four x16 port controllers, routes each by its port's HDM decoders or bus-number table, checks it against the port's peer-rights table and sends it toward the crossbar, redirecting refused requests to the host's upstream port. Completions for redirected requests are rewritten back to their requester. It is a flat ASAP7 block at 1.06 GHz with 16 SRAM macros.

**Status: not signed off.** RTL, testbench, reference model and protocol models are in. The RTL frozen in `runs/freeze.rst` has since been repaired at commit `67a1a50`: a port hands out west credits only once software has configured it, a redirected header takes HOST_ID as it departs, the core reset's one-time events come from registered copies, and elaboration stops outside 4 to 8 decoders. The latest run, `trim-14` (`runs/trim-14.rst`), is `route-14`'s database (`runs/route-14.rst`: that commit's flow inputs rebuilt by `make final` from a clean clone in 4 h 30 min, `route-13` repeated figure for figure) with the new trim stage: detailed routing had ended with 4 violations after 16 rounds, two of them M3 gaps of 15 and 3 nm between a signal wire and the M3 pad of a supply via stack, and the trim removes those two stacks, so that the project's metal spacing deck, which the sign-off command's drc check runs on the whole die, finds no marker. The whole sign-off run on its final database, `signoff-11`, is SIGNOFF OPEN with 23 checks passed, drc and the IR drop among them; open are routing and lvs on the router's two other violations (an M2 short and an M4 spacing at a macro), slack (setup -57.2 ps at SS on 132 endpoints after the ECO's threshold swap, hold -7.0 to -8.0 ps on 1 to 29 endpoints, one removal miss of 3.8 ps), electrical (40 slew pins) and clocks (one clock pin at 61.5 ps against 60), each failing item in its own pending row, with the figures of `signoff-8` on `route-13`. The flow's deck that drc runs on this kit drops every M1 to M3 spacing marker that touches an edge of 36 nm or less and reads a fifth of the die; three `tool:` rows say so. Of the project's own checks on `trim-14`, xcheck, the scan shift, the floorplan check and the metal spacing deck pass, and the bus plan fails 12 of 100 items.

![Final quad_agent, run trim-14](doc/figures/layout.png)

The final database of run `trim-14` (`route-14`'s database, built by `make final` from a clean clone of `55820bd`, with the trim stage of `b0f8130`), drawn by `make layout-picture` with the routing hidden; the picture is the same, byte for byte, as that of `route-13`: the macro array in the middle (target tables, the bus-table pairs and the four rights tables from west to east, with the H4 station regions in the two channels between rights tables; the first rights table, port 0's, stands upside down), the tracker column east of it, and the narrow station regions of the bus plan along the west and east edges. The core is 283.88 x 142.56 um.

## Targets against results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Header rate, per port per cycle | at least 1.0 | 1.0 | bench `test=workload`, `make signoff-ci` |
| Completion rate, per port per cycle | at least 1.0 | 1.0 | bench `test=workload` |
| Header latency, west to east pins | at most 9 cycles | 7 | bench `test=latency` |
| Completion latency, east to west pins | at most 5 cycles | 5 | bench `test=latency` |
| Mutants caught | 85% of 30, 70% of 20 in control | 28 of 30, 20 of 20 | `make signoff-ci`, `signoff-11` |
| Line and branch coverage | 90% | 100%, 100% | `make signoff-ci` |
| Cells | about 50,000 planned, 100,000 limit | 72,689 at `DECODERS` = 4 | `signoff-11` (`trim-14`), see `runs/synth-1.rst` |
| Placed setup slack at 943 ps, slow corner, ideal clocks | -47 ps or better | -5.1 ps (TNS -34.6 ps) | `place-4` |
| Setup and hold at 943 ps, SS and FF, routed | met | not met: setup -57.2 ps at SS (132 endpoints), hold -7.0 ps at SS and TT and -8.0 ps at FF in both modes (5 endpoints at FF in func, 29 in shift), removal -3.8 ps at FF in shift | `signoff-11` (`trim-14`), as `signoff-8` (`route-13`) |
| Port skew at the port registers | within 47.2 ps of the mean | 29.4 ps at SS, 22.5 ps at TT, 18.3 ps at FF | `signoff-11` (`trim-14`) |
| Starting utilization | 56% | 56.0% (64% after the clock tree and at the final stage) | `place-4`, `cts-4`, `route-3`; outline in `runs/freeze.rst` |
| SLVT share | at most 25% | 10.8% of 98,142 cells on the final database | `route-13` (`make check-floorplan`) |
| Cell density per region | at most 60% | met on average: west 58.7%, array 50.0%, east 54.7% on the final database; in `route-8` the north channel reached 70-101% in 5 um squares, not measured on `route-13` | `route-13` (`make check-floorplan`) |
| Static IR drop | 2% per rail | 1.42% (9.9 mV) on VDD, 1.48% (10.3 mV) on VSS | `signoff-11` (`trim-14`) |

The block is one flat level, so its own timing is its flat timing. Placement figures rest on placement parasitics, ideal clocks and the typical-only SRAM models with a 10% derate, so they are estimates; routed figures are the sign-off command's, on parasitics it extracted from the final database.

## Use

The test command is `make test`. CI runs it through `.ci/run`. It runs:

- `make lint`: Verilator lint of the RTL.
- `make decoder-range`: elaboration must stop, naming the count, at 3, 9 and 12 decoders a port, and pass at 4 and 8.
- `make drc-own-fail`: the project's metal spacing deck (below) on two small layouts that it writes: a line end and a wire 3 nm under the M3 gap must give two `M3.S.1` markers, and the same shapes at each metal's gap none.
- `make signoff-ci`: `signoff run signoff/quad_agent.toml --only lock,design,bench,mutants,coverage`, on 6 cores beside the flow.
- `make ci-flow`: the flow through global placement and legalization, without timing repair, then the placement checks (unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supplies), the floorplan and scan check, each of the two also run once on a bad input that must fail, `signoff run --early` on the placed database, and the placement report.

Other targets:

- `make model`: the Murphi models of the ordering queue and the pipeline (needs the Debian package rumur). It runs outside CI.
- `make bench`: the bench's ten runs in Verilator on the kit's cell models (two fail, see Open). `make bench-icarus` runs the reset runs, or those named in `RUNS`, in Icarus on the same models, and `make kit-model-case` shows the Verilator fault on a small case.
- `make cases`: regenerates `tests/cases` from the Python reference model.
- `make synth floorplan legal-place place cts route eco trim final`: the flow on OpenROAD-flow-scripts, results in `build/flow`, a database saved for each stage. A stage reruns when the content of its inputs changes. Detailed routing runs on 10 threads, every other stage on 8.
- `make eco`: the ECO stage on the routed database, in `build/flow/eco`. It extracts the routed parasitics in a session that writes no database, then swaps LVT cells on failing setup paths to their SLVT twins, which have the same footprint and pins, so that no wire changes and nothing is routed again. It keeps the clock network's cells and any cell with under 20 ps of hold slack, and holds SLVT under 20% of the cells. It cannot repair hold or slew, which need new cells. `make trim` reads its result.
- `make trim`: where the detailed router's last report names a spacing violation on M3 or M4 between a signal wire and the pad of a supply via stack (V2, V3 and V4 from an M2 rail up to an M5 stripe), that stack is removed from the ECO's database and the wire keeps its place; every other violation is printed and left (`build/flow/trim.log`). The rail keeps its M1 rail below it and its net's other stripes, 5.4 um to either side. `make final` reads its result.
- `make eco-trial`: a trial ECO with new and resized cells on the swap's database, in `build/flow/eco-trial`: repairs, an incremental global route, a detailed route of the changed nets with every other net held as special wiring, and a copy of their wires back. Its one run, at commit `977e127` on the database of `route-8`, made setup worse (see Open); the final stage and CI do not run it.
- `make repair`: a trial route repair on the ECO's database, in `build/flow/repair`, in up to three rounds: the signal nets that the detailed router's last report names lose their wires, every other net is held as special wiring, the router routes the taken-up nets alone (10 threads), and their new wires are copied into the database that kept every other wire; the next round reads that route's report. Its log prints each violation and the nets routed again. The final stage and CI do not run it: on `route-14` it left the sign-off command's routing check with more violations than it took (see Open). It reads the ECO's database, not the trim's.
- `make views`: the hand-off views of whatever final database is there, in `build/flow/views`: GDS, netlist, SPEF, the constraints of both modes, the abstract LEF (M1 to M7 blocked over the outline), a Liberty timing view and an earliest-arrival view for each of the slow and fast corners (each corner in a session of its own, without the SDC's driving cell, with the block's OCV), the pin order and the bus plan. `make views-check` reads them back in OpenROAD and OpenSTA and compares the models with the block's own timing; `make views-check-fail` sees it fail on a broken copy. `make signoff` builds the views too.
- `make layout-picture`: the picture of the final database in `doc/figures/layout.png`.
- `make place-report`: timing and the H3 path of the placed database.
- `make check-floorplan`: the placed design and the flow settings held to the floorplan and scan targets (utilization, SLVT share, region density, keep-outs, pin sides and layers, macro orientation, chains, routing layers). `CHECK_DB=` names another database, such as the final one.
- `make unit-count`: a second synthesis with the hierarchy kept, and the cells of each unit.
- `make drc-own`: the metal spacing deck `signoff/decks/metal_spacing.drc` on the whole final GDS, with each marker's place; no marker may stand. It measures each metal's smallest gap (18 nm on M1 to M3, 24 on M4 and M5, 32 on M6 and M7) between any two edges, whatever their length. The sign-off command runs the same deck in its drc check (`decks.own`, items `own/metal_spacing/RULE`), since the flow's deck that drc runs on this kit judges M1.S.1 to M3.S.1 only between edges over 36 nm and reads a fifth of the die (see Open).
- `make xcheck`, `make scan-sim`, `make bus-plan`: the project's own checks (four-state simulation after reset in Icarus, scan shift through every chain of the placed or final netlist, the routed database against the bus plan). Each has a `-fail` target that runs it on a broken input and passes only when the check reports that input.
- `make signoff`: rebuilds the design to GDS, then runs the whole sign-off command, which writes its figures to `runs/signoff.csv`, the own checks with the floorplan check and the metal spacing deck on the final database, and `make views`. It runs outside CI. In `route-13`, `make final` took 4 h 22 min from a clean clone (2 h 48 min of it in detailed routing on 10 threads, at 39.5 GB), and the rest of `make signoff` 66 min; in `trim-14` the sign-off run took 35 min on 14 jobs.

## Tools

OpenROAD-flow-scripts with the ASAP7 platform, Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout, rumur, Python 3 and the installed sign-off command `signoff`, which is the project's sign-off.

## Documents

- `doc/plan.rst`: the specification, with floorplan and clocking.
- `doc/interface.rst`: ports, formats, registers and the outcome where requests meet.
- `doc/integration.rst`: integration notes, the views and what they were checked against.
- `doc/design_review.rst`: review findings and their fixes.
- `doc/model.rst`: the protocol models and what they found.

## Runs

`runs/runs.csv` lists the runs and `runs/*.rst` records each run that decided something.

## Open

Every failing sign-off item, one row per item (of `signoff-11` on `trim-14`), and each own check that fails, has a row in `signoff/pending`; three `tool:` rows name the drc deck's fault.

- CI misses its aim of 20 minutes by a little: a clean clone of `5660121` passed `.ci/run` with an empty HOME in 21 min 43 s with nothing else running (rc 0), and one of `01444e3` in 20 min 21 s; why these are 12 to 13 minutes under `5d4de70`'s run below, on the same netlist, was not read. A clean clone of `08de840`, which adds the metal spacing deck's `make drc-own-fail` (about 10 s), passed `.ci/run` with an empty HOME in 33 min 32 s beside the placement of `route-14`; a clean clone of `5d4de70` passed `.ci/run` with an empty HOME in 33 min 28 s with nothing else running (a clone of `936c063` in 29 min 46 s beside `route-13`'s route; 19 min 55 s on `b3a7f8f` before the RTL repair of `67a1a50`). The flow through legalization is most of it: global placement took 14 min 8 s on 8 threads (8 min 53 s in the 19 min 55 s run; the placer keeps about two busy), the repair after it 4 min 38 s (2 min 55 s) and legalization 5 min 38 s (2 min 57 s). Why these stages grew on the repaired RTL's netlist was not read. The limit of 180 minutes is far off.
- Floorplan: the east region cannot hold its units at this outline. Their registers alone take 5,857 um2 (the ordering queues 4,691 um2), about 7,500 um2 with their logic, or 73% of the east region. The placer keeps the queues of ports 1 and 2 in the east and spreads those of ports 0 and 3 over the north and south channels, and puts most H4 registers beside the H3 registers in the west. The worst paths then cross the die up to three times in a cycle. `doc/plan.rst` ("Floorplan") names the two ways out: the outer ports' queues in the channels by plan, or an array rearranged to widen the east region to about 94 um. A trial with station regions for the H4 registers in the rights-table channels gained 19 ps after the tree and 10 ps at global route (`runs/route-6.rst`). Three more trials against route-8's north-channel patch (`runs/place-9.rst`): a placement blockage over the first rights pair's mouth makes global placement diverge; keep-outs of fixed decaps there move the packing around them (up to 96% after the tree) and time worse; and the outer ports' rights tables in the second pair spread port 0's queue east (the channel at 82% at most after the tree, hold met at global route), but its detailed route left 18 to 113% more violations than route-8's in each of its first five rounds and was stopped. None is adopted. Five more trials (`runs/place-10.rst`) changed the placement rather than blocking it: one site of padding on every cell, the C3 stations of ports 0 and 1 moved east, the H4 regions of ports 0 and 1 lower in their channel, and the macro array shifted 4.32 um south to make the north channel a sixth taller; and two global-route settings that leave the lower layers more room overflowed. None lowered the patch by more than a few percent after the tree: port 0's queue lies on the line from its H4 registers to its east pins in the top band, and the placer fills the north channel to the same density whatever room it has. A narrower array is not open either, since its gaps hold the repeaters of the nets that cross it. With port 0's rights table upside down (commit `761042b`), `route-13` routed to 4 violations (345 in `route-8`); three of them lie at the east edge of the north-channel patch, which is still where port 0's queue packs.
- Timing is not met: setup -57.2 ps at SS on 132 endpoints, hold -7.0 to -8.0 ps on 1 to 29 endpoints per mode and corner, and removal -3.8 ps at FF in shift on `mgmt_rst_n`, on the final database of `trim-14` (`signoff-11`), as on `route-13` (`signoff-8`; setup -247.7 ps and hold -14.5 ps in `signoff-7`). The worst setup path now ends at a clock gate's enable in port 1's DROPPED count, whose all-ones detect synthesis built as a chain of 17 OR gates; the worst hold path is a scan path from port 3's AGENT_ID register into a queue entry. The H3 to H4 paths that were worst in `route-8` crossed the macro array one and a half times, because port 0's rights table sent its read data out at the height of ports 2 and 3; with that table upside down (commit `761042b`) setup at global route was -55.5 ps in `route-13` (-221.4 ps in `route-8`), routed -127.8 ps before the ECO's threshold swap (-382.7 ps), and hold met at global route after its repair was lost in the detailed route by 7 to 8 ps.
- The ECO stage cannot add cells. Its routing ran out of memory up to `route-7` because it extracted before routing, which broke the wires. A trial on `route-8` (`make eco-trial`, not read by the final stage) repaired hold and, by estimate, setup to -48.6 ps with 1,307 changed cells, routed their 3,342 nets with every other net held as special wiring (1,977 violations after 15 rounds, 32 GB, 70 min) and copied the wires back. Routed, setup fell to -997.8 ps at SS, because rerouted nets detoured round the held wiring (one from 60.6 to 658.1 um), and the router's markers grew fourfold in the channels. It is not adopted (`runs/route-8.rst`, "ECO trials with new cells").
- Routing: `route-14`, a rebuild of `route-13`'s inputs, ended the detailed route with the same 4 violations after 16 rounds (2 h 50 min at 39.2 GB): an M2 short (net13344), an M4 spacing at port 3's tracker macro, and two M3 gaps between a signal wire and the M3 pad of a supply via stack, where the M5 stripe pair at x = 137.4 to 137.7 um drops to the rails: 15 nm from VSS (_013241_) at (137.505, 130.123) um and 3 nm from VDD (the scan enable net21605) at (137.697, 130.393) um. The trim stage removes those two stacks (`trim-14`), and the sign-off command's routing check on its final database (`signoff-11`) counts the other 2, and LVS the short; IR drop stays at 1.42% on VDD and 1.48% on VSS. Three ways to reroute were tried and are not adopted. A trial route repair (`make repair`, 14 min 46 s) routed the named nets again with every other net held as special wiring: its router repaired three of the four, and net21605 came back 3 nm from the VDD pad (or 15 nm from the VSS one) with a new short in each of three rounds, and the sign-off routing check then found 5 M3 and 2 M4 corner spacing violations between the rerouted nets and held ones, which the router did not report against held wiring (`signoff-9`, `runs/route-14.rst`). Repairs that took up every net within 1.0 or 0.3 um as well did not converge. The router on the whole design with the four nets taken up and every other wire kept as a regular net stopped twice in its first iteration (DRT-1231, a pin of an untouched net without an access point), after 9 and 25 minutes at up to 39 GB, with 1,148 violations counted at that point (`runs/trim-14.rst`). New route guides for net21605 were not tried.
- drc: the sign-off command's drc check runs the flow's KLayout deck on this kit, which drops every M1.S.1, M2.S.1 and M3.S.1 marker that touches an edge of 36 nm or less. A wire's line end is such an edge, so a gap under the 18 nm minimum at a line end, or along a wire whose end lies in the marker, is never reported; and the check reads a fifth of this die's 10 um windows (87 of 435). Three `tool:` rows in `signoff/pending` say so. The project's deck `signoff/decks/metal_spacing.drc` stands in: drc runs it on the whole die (items `own/metal_spacing/RULE`), and `make drc-own` prints each marker's place and gap. On the final GDS of `route-14` it found the router's two M3 gaps, 15.0 nm at (137.505, 130.123) um and 3.0 nm at (137.697, 130.393) um (4 markers, two to a gap, since each pad is drawn by two vias); on that of `trim-14`, after the trim, it finds no marker on any metal. Every other rule of the flow's deck is still judged on a fifth of the die only.
- Electrical: `signoff-11`, as `signoff-8`, finds 40 pins over the slew limit at SS (up to 0.396 ns against 0.32; 86 pins up to 0.79 ns and one capacitance miss in `signoff-7`). The step after global routing repairs slew and capacitance before hold (`post_global_route.tcl`); in `route-13` it repaired the 17 misses it saw there with 30 buffers, and the 40 appear on the routed parasitics, where the ECO, which only swaps thresholds, cannot repair them. Clock-pin slew misses on one pin, the mgmt reset synchronizer's first flop, at 61.5 ps against 60 at TT (16 pins in `signoff-7`).
- Clocks: the 5th to 95th percentile spread of the register clock arrivals was 83.1 ps after the tree, 84.0 ps at global route and 83.5 ps routed in `route-8`, over the 60 ps of the skew budget; the estimate held, the tree itself is what is too wide. It was not measured on `route-13`.
- The bus plan check fails 12 of 100 items on `trim-14`'s final database, as on `route-13`'s (9 on `route-8`'s): hops of 50.0 to 57.6 um on nine segments, 87% of the wire on the planned layers on two segments, and setup of -7.6 ps into port 0's east header station (-6.6 to -114.9 ps into the four east stations on `route-8`). The plan first named only the horizontal layers, and six segments had 75 to 88% of their wire on them; it now plans their vertical runs on M5 (15 fails on `route-8` against the first plan, 22 on `route-6`). Inserting the repeaters every 40 um for the planned 50 cost 35 ps of setup after the tree in `route-10`, so they stay at 50 um.
- The cell count is 72,689 at the lowest decoder setting against about 50,000 planned (`signoff-8`). The planned size was corrected and the design neither padded nor cut (`runs/synth-1.rst`).
- Two mutants survive. One forces the bridge's write flag to 1 between accesses, when no slice reads it; the other inverts the clock of one queue entry's gate, so that the entry captures the same value half a cycle early while it is not yet valid. By that reasoning neither can change an output, but the sign-off command could not prove it. The bench gained a full-queue drain and reads under traffic that must leave every register unchanged; in throwaway copies they catch a queue that drains youngest first and a read taken for a write, which the old bench passed.
- `make bench`, the bench on the kit's own cell models in Verilator, fails `core_reset` and `mgmt_reset`. Verilator turns the rising-edge rows of the kit flop's table into blocking assignments in one block, so the second stage of each reset synchronizer takes the first stage's new value on the same edge and every reset releases a cycle early. `make kit-model-case` shows it on a two-flop case (Verilator releases on edge 1, Icarus and the model's code on edge 2) and fails while Verilator disagrees. `make bench-icarus` runs the same bench on the same kit models in Icarus, where both reset runs pass (all ten runs pass in about 15 minutes). The Verilator runs stay listed as a miss.
- The hand-off views of `make views` come from the final database of `trim-14`, written by its `make signoff`, and `make views-check` reads each one back and passes: every port group agrees with the block within 4.2 ps at SS and FF, as on `route-13`. The tables of `doc/integration.rst` were read on `route-8`'s views and have not been read again on these. The setup arcs of `core_rst_n`, `mgmt_rst_n` and `scan_in[0]`, which the block bounds by a maximum delay that ignores clock latency, are written from the block's timing rather than by `write_timing_model`, which had counted the clock insertion into them (197 to 341 ps off). No top-level run has read the views.
