# Kottayam-ABD

Kottayam-ABD is the extended-range access burst detector of a GSM-R trackside
baseband. It finds handover and random-access bursts from trains at up to
500 km/h on four carriers, in cells that reach 90 km, and reports timing
advance, frequency offset, sequence and 36 soft bits for each searched
timeslot. It is one flat block, `kottayam_abd`, on sky130hd at 81.25 MHz with
ten `sky130_sram_1kbyte_1rw1r_32x256_8` macros.

![Routed block](runs/route-6.png)

Release 1.0.1's layout is above; main's run route-9 is in runs/route-9.png.

The block is **signed off** as release 1.0.1, the annotated tag `v1.0.1` on
commit 0052925. Its design inputs are those of commit a999ba0, and the
commits after it change only the committed views, the views stage and its
check, the pending list and the records. Runs route-6 and route-7 built it twice, side by
side on one machine, each from a clean clone with build/ an empty link, with
`make views` and `make signoff THREADS=8`. The two builds gave the same
stage databases (as DEF), netlists, SPEF, views and GDS, byte for byte
(`make stage-digests`, runs/route-6-digests.txt). Their sign-offs at
0052925 ended `SIGNOFF PASS kottayam_abd: 30 passed; not applicable: lock, frozen, levels, record`
([runs/route-6-signoff.txt](runs/route-6-signoff.txt),
[runs/route-7-signoff.txt](runs/route-7-signoff.txt)), and every project
check passed in both (the lock check has nothing to compare in a fresh
clone; in the project it passes). The release run on route-7's build, `signoff run
signoff/kottayam_abd.toml --release`, ended `SIGNOFF PASS kottayam_abd: 31 passed; not applicable: lock, frozen, levels`
([runs/route-7-release-signoff.txt](runs/route-7-release-signoff.txt)). The
pending list is empty. An earlier sign-off of the same layout failed on the
timing model check, after which the views stage was corrected and the views
written again (route-6 record, section 6).

A later rebuild on another machine, run rebuild-1.0.1, took two clean clones
of main at ccf0877, which differs from the tag only in the records, and built
one with `make signoff THREADS=8` and one at the Makefile's four threads.
Both gave route-6's 33 digests and ended `SIGNOFF PASS kottayam_abd: 31 passed; not applicable: frozen, levels, record`
([runs/rebuild-1.0.1.rst](runs/rebuild-1.0.1.rst)), so the flow repeats on
another machine and at another thread count.

Release 1.0 (tag `v1.0`, commit 9985cfb) was signed off by route-5, but a
clean rebuild of it on another machine, run rebuild-1.0, ended `SIGNOFF
FAIL kottayam_abd (not signed off): 29 passed; failed: antenna, rebuilt`
([runs/rebuild-1.0.rst](runs/rebuild-1.0.rst)). Its synthesis did not
repeat, so that rebuild placed another netlist, its ECO left two nets over
the antenna rule, and its views differed from the committed ones. The
changes since, and what they measured, are in the route-6 record
([runs/route-6.rst](runs/route-6.rst)) and the release notes
(doc/release.rst), which name each release by tag and by commit.

RTL freeze: the RTL was frozen at commit db8f860. It was changed after the
freeze, at 31e6652 and de9e4f1, because route-2's slack report put the
setup miss on the equalizer's and estimator's long paths and the size
target called for dropping the delay-oriented mapping that those paths
needed. A later RTL change needs a reason from a report, a review finding
or a failing test. The changes of release 1.0.1 touch no RTL. After it,
the SRAM port clock gates changed the macro wrapper, for the clock-pin
power that route-6's power table shows.

## Work toward release 1.1

Main carries release 1.1's changes, which are built but **not signed off**.
The tag `v1.0.1` still builds release 1.0.1, and the committed views on
main are run route-9's, not a release's. Route-6's measurements by stage,
unit and power class ([runs/route-6-tables.rst](runs/route-6-tables.rst),
made by `scripts/stage_tables.py`) led to these changes:

- register banks of eight or more flops under one enable are clocked
  through a gate from synthesis instead of hold multiplexers, with every
  test enable on scan_en (specification, section 8.3);
- each SRAM port is clocked through a gate enabled by its select and the
  select of the cycle before, since the macro view charges its clock-pin
  energy on every edge (specification, section 7);
- 56 spare-cell groups (504 cells) sit in the band, and the outline is sized
  at 46% with them (specification, sections 9.1 and 9.4);
- global route puts a buf_8 at the sink of a one-sink net that would take
  ten diodes or more, and small gate clones are sdlclkp_1;
- the clk_ring banks stay on hold multiplexers, the stages that repair hold
  take the scan inputs 0.15 ns earlier than their budget, and the ECO
  routes the block whole in a new session when the router stops on a pin
  without an access point (DRT-1231).

Run route-9 built main from a clean clone, at commits 0af11f6 to c72d9db
with every stage before the changed ECO kept, and run route-10 built the
same commits beside it at four threads; both gave the same 35 stage digests
([runs/route-9.rst](runs/route-9.rst)). Its sign-off ended `SIGNOFF FAIL
kottayam_abd (not signed off): 27 passed; failed: slack, electrical; open:
clocks` ([runs/route-9-signoff.txt](runs/route-9-signoff.txt)). Slack and
electrical failed only on pending rows left from route-8 with nothing under
them, which are now removed. Clocks is open: 53 clock pins saw up to
188.65 ps of slew at tt against 150 ps, all behind 16 sdlclkp_1 gate
clones. Commit 251671b limits those clones to 9 fF and keeps them off the
SRAM clock pins; it is routed (trial N) but not signed off. Route-9 meets the power
target (27.6 mW of logic and clock against 55.4 mW) and misses the area
target (607,012 um2 of function cells against 581,445 um2) after the four
attempts of the gate trials record ([runs/gate-trials.rst](runs/gate-trials.rst)).

## Targets and results

Each figure names the run that produced it; the runs record
([runs/README.rst](runs/README.rst)) gives the stages, commits and reports.
Route-6 and route-7 gave the same layout, so each route-6 figure holds for
both. The table gives release 1.0.1 (route-6), which is signed off; Table
4.1 of the route-9 record and the list below it give main's route-9
figures, which are not.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at ss | 12.307 ns (81.25 MHz), no violation | met in both modes at every corner (sign-off slack 45 of 45, worst setup +0.227 ns) | route-6, signoff slack |
| Hold at ss and ff, both modes | no violation | met (sign-off worst +0.032 ns, shift at ff) | route-6, signoff slack |
| Search time | at most 8,000 cycles | 6,521 cycles | route-6, signoff bench |
| Sample read latency | at most 5 cycles | 5 cycles | route-6, signoff bench |
| 512x32 macros in any netlist | none | none | route-6, synthesis check |
| Standard cells | about 39,000 placed; size ceiling 78,000 | 50,915 synthesized, 56,333 placed, 65,951 final | route-6, stage reports |
| Outline | 3:2, 46% starting utilization, die at most 5,412,500 um2 | core 2,822.10 x 1,879.52 um; die 2,842.61 x 1,901.74 um (5,405,881 um2) | route-6, floorplan check, signoff goals |
| Core clock insertion delay, skew | at most 3.5 ns, 0.6 ns at ss | 3.189 ns, 0.508 ns, extracted with the kit's rules | route-6, clock_tree_check.tcl |
| Clock pin slew at tt | 150 ps (sign-off clocks) | met (130 ps) | route-6, signoff clocks |
| Slew, load, fanout | Liberty and SDC limits | met at every corner in both modes (19 of 19) | route-6, signoff electrical |
| Static IR drop | 3% per rail, 12 mW per SRAM | 1.90 mV (0.106%) worst, fed over the met5 pins at the west and east edges | route-6, signoff ir |
| Power | functional workload | 181.6 mW at tt, with 12 mW taken for each of the ten SRAMs | route-6, signoff power |
| Routing layers | signals met1 to met4, grid on met5 | met; no open, no antenna violation | route-6, signoff routing and antenna |
| DRC, LVS, placement | clean | clean: the kit's deck with no marker, LVS 10 of 10, placement 4 of 4 | route-6, signoff drc, lvs and placement |
| Scan chains | 8 chains, shift through every one | 8 chains, 9,071 flops, shifted | route-6, scan_sim.py |
| Reset | no control output unknown after reset | none unknown | route-6, reset_sim.sh |
| Timing models | within 20 ps of flat timing or more pessimistic | met: at most 0.005 ns at ss, 0.003 ns at tt, 0.000 ns at ff | route-6, views-check |
| Repeatable build | two clean builds give one layout | 33 of 33 stage and hand-off digests equal in four clean builds, on two machines, at 8 and 4 threads | route-6, route-7 and rebuild-1.0.1, stage-digests |

Route-9 (main at c72d9db, not signed off), beside route-6:

| Target | Limit | Route-6 (1.0.1) | Route-9 (main) |
|---|---|---|---|
| Function cell area | at most 581,445 um2 (release 1.1) | 646,053 um2 | 607,012 um2, missed (plus 4,134 um2 of spares) |
| Area added after the scan netlist | as small as the function allows | 109,933 um2 | 106,654 um2 |
| Logic and clock power | at most 55.4 mW (release 1.1) | 61.6 mW | 27.6 mW, met (147.6 mW with 120 mW taken for the SRAMs) |
| Setup, hold | no violation | +0.227 ns, +0.032 ns | +0.110 ns, +0.027 ns (shift at ff) |
| Core clock insertion, skew at ss | 3.5 ns, 0.6 ns | 3.189 ns, 0.508 ns | 3.443 ns, 0.525 ns |
| Slew, load | Liberty and SDC limits | met | met |
| Clock pin slew at tt | 150 ps | met (130 ps) | missed: 188.65 ps on 53 pins behind sdlclkp_1 clones |
| Outline | 3:2, 46% | die 5,405,881 um2 | core 2,803.70 x 1,868.64 um, die 5,336,524 um2 |
| Static IR drop | 3% per rail | 0.106% | 0.083% |
| DRC, LVS, antenna | clean | clean | clean |
| Scan | 8 chains, shifted | 9,071 flops | 9,082 flops, 56 spare flops off the chains |
| scan_en settling | within the 20 ns low phase of the shift clock | 12.318 ns | 14.956 ns |
| Timing models | within 20 ps of flat timing | met | met at ss, tt and ff |
| Repeatable build | two clean builds give one layout | 33 of 33 digests | 35 of 35 digests (route-9 at 8 threads, route-10 at 4) |

Paths through the SRAMs rest on the macro's typical-only timing view,
scaled by the block's own corner ratio (specification, section 7), and are
estimates.

## Memory banking

The architecture was frozen on 512x32 macros, which the memory release
withdraws. The flow's setup builds the installed macro list from the kit and
removes that shape, and synthesis fails if any netlist still holds it. The
sample buffer is rebanked on 256x32 macros: carrier c uses macros 2c and
2c + 1, and word index i goes to macro 2c + i[8], row i[7:0]. The bank select
is a one-hot select decoded from the registered read address and delayed with
it, so the sample path keeps its five cycles from the read address register
to the correlator input. The metric memory takes two macros: lane h uses
macro h mod 2. Both figures are measured at the ports by the testbench.

## Open items

signoff/pending lists what route-9 left open: the clock pin slew at tt
behind the small gate clones, and the release 1.1 area target. These
weaknesses stand as well:

- The clone limit of 9 fF (251671b) gives 443 sdlclkp_1 clones in place
  of 717. Trial N routed it from route-9's placement, and an own OpenSTA
  script found no clock pin over 150 ps at tt before the ECO (route-9: 47);
  it has not been signed off.
- Route-9's insertion delay is 3.443 ns at ss, 57 ps under the limit.
- The ECO's router stopped on a pin whose net and cells it had not
  changed (DRT-1231), here and on runs C and D. The cause was not found.
  The ECO now routes the saved database whole in a new session after such
  a stop, which takes about 30 minutes more.
- The flow repairs hold against the functional SDC only. The scan inputs
  get a 0.15 ns hold budget in the flow for shift mode's other reference
  register; other shift-only hold paths are first seen at sign-off.
- The scan_en tree is a chain of about 14 buffers from repair_design, so
  clk must stay low 14.956 ns after a scan_en change at ss (route-9). No
  capture cycle is simulated (design review, finding G1).
- The gate clones (1,938 on route-9, about 41,000 um2) take much of what
  the bank gates save, because the flops of one enable lie among those of
  other enables.

- Paths through the SRAMs, the power and the IR drop rest on the macro's
  typical-only timing view, scaled by a ratio of the kit's cell delays, and
  on 12 mW for each SRAM, and are estimates. DRC did not check density, and
  the SRAMs are black boxes to DRC and LVS.
- The SRAMs' early factor of 0.66 reaches their hold checks as 0.019 ns of
  extra hold uncertainty, not as a check derate, because the sign-off's sdc
  check reads any early check derate below 1 as kinder, which on the
  macro's negative hold time is wrong (specification, section 7).
- Builds were compared on two machines, at eight threads on the first and
  at eight and four on the second (route-6, route-7 and rebuild-1.0.1).
  Other thread counts were not built.
- The timing models lie 0.17 to 0.28 ns below flat timing at the outputs
  at ss, because flat timing captures an output at its reference register's
  late arrival (integration notes, section 2.3). The reset ports' arcs have
  no budget and are not compared.
- No leaf needed a clock delay buffer on route-6, so the ECO's move of the
  split nets' extraction ran on route-5's database only (route-6 record,
  section 4).
- The path metric bound test cannot fail on 25-bit or 24-bit metrics,
  because |D| stays below 2^23; it fails on 23-bit metrics
  (verification notes, section 2.1).
- The cell count stays 44% above the 39,000 of the plan (specification,
  section 5).
- The stage scripts repeat their read-and-mode preamble and the antenna
  repair's pin-buffer guard, and the views stage parses the Liberty model
  twice (duplicates); moving them into flow/lib would rerun every stage.

## Layout of the repository

| Folder | Content |
|---|---|
| doc/ | specification, interface datasheet, design review, verification and integration notes, release notes |
| model/ | bit-accurate Python reference model and its sanity test |
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | self-checking top-level testbench; tb/gate/ holds the gate-level benches and SRAM model |
| tests/cases/ | test vectors written by tests/cases/generate.py from the model |
| tests/proofs/, tests/faults/ | mutant equivalence proofs; the planted faults that the sign-off puts into its copy of the project |
| tests/equalizer/ | equalizer testbench at the path metric bound, with its vector generator |
| tests/ring_reset/ | ring reset testbench of the whole block |
| constraints/ | SDC by mode (func, shift), clock and interface |
| flow/ | Tcl flow: library, block settings (setup, floorplan, clock, ECO), stage scripts |
| scripts/ | the project's own checks: floorplan and scan targets, clock insertion and skew, scan shift and reset simulations, LEF pins and port timing of the views, SRAM port budgets and select duty; stage digests, release manifest, placement pictures and cell counts by unit |
| views/ | the committed abstract LEF, Liberty at ss, tt and ff, and SDC per mode, written by `make views-commit` |
| signoff/ | sign-off configuration, locked limits, open items |
| runs/ | runs table, run records, layout pictures |

## Tools

The project needs Yosys (with read_slang), OpenROAD, Verilator, Icarus
Verilog, KLayout, Python 3 with NumPy, GNU make, the sky130A PDK with
sky130_fd_sc_hd and sky130_sram_macros under `$PDK_ROOT`, OpenROAD-flow-scripts'
sky130hd platform files under `$FLOW_HOME` (read, not copied), SymbiYosys
with z3 for `make proofs`, and the `signoff` command, which is the
project's sign-off. `.ci/run` installs the Debian packages that it uses.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: model test, equalizer bench, ring reset bench, `signoff --only lock,design,bench,coverage,mutants`, flow through global placement with its checks, `signoff --early` on the placed database, scan stitching, floorplan and scan target check on the stitched database |
| `make eco` | every layout stage to the final database: synthesis, scan replacement, floorplan and grid, placement, scan stitching, clock tree, repair, global and detailed routing, fill, ECO; a database per stage under build/kottayam_abd |
| `make gds views` | the GDS and the hand-off views (netlists, LEF, SPEF, SDC, Liberty) |
| `make signoff` | all of the above, the whole `signoff run`, and the project's own checks on the final layout |
| `make check-floorplan`, `make clock-check` | floorplan and scan targets; core clock insertion delay and skew at ss (`CHECK_CORNER=tt` or `ff` prints that corner) |
| `make release-manifest` | size and SHA-256 of the rebuilt netlists, GDS, SPEF and views, for the release notes |
| `make scan-sim`, `make reset-sim` | scan shift through every chain; four-state reset simulation of a netlist |
| `make views-commit`, `make views-check` | copy the built LEF, Liberty and SDC into views/; compare the LEF pins with the placed pins, and each model port with flat timing (at most 20 ps kinder) and the budgets |
| `make select-duty` | the fraction of cycles in which each SRAM port is selected in the workload test |
| `make sram-budgets` | each SRAM port group's largest read delay or setup time at ss at which every path through it still meets setup |
| `make scan-enable-check` | the time clk must stay low after a scan_en change at every clock gate and scan flop at ss, against the 20 ns low phase of the shift clock |
| `make stage-digests` | SHA-256 of every stage database (as DEF), netlist, SPEF, GDS and view, to compare two builds |
| `make equalizer-test`, `make equalizer-test-bad` | the equalizer alone at its path metric bound against the model; the same on a copy with 23-bit metrics, which must fail |
| `make ring-reset-test`, `make ring-reset-test-bad` | the whole block through ring resets against the core's copy and snapshot; the same on the ring unit of 152b63d, on which it must fail |
| `make proofs`, `make proofs-bad` | SymbiYosys equivalence proofs of surviving mutants; the same proofs on planted mutants, which must fail |
| `make cases` | writes the test vectors |

`THREADS` sets the threads of OpenROAD and of the sign-off command, eight
unless given (four up to release 1.0.1). The layout is the same at eight threads and at four (run
rebuild-1.0.1). Route-6 and route-7 each took about 2 h 45 min of runs at
`THREADS=8`, side by side on one machine: 1 h 55 min to the views (global
placement 13 min, detailed routing 33 min, the ECO 52 min) and 46 min for
the GDS, the sign-off and the project's own checks. On the machine of
rebuild-1.0.1, with its two builds side by side, `make signoff` took
1 h 58 min at eight threads and 2 h 54 min at four.
build/ should be a link to a folder outside the checkout (for example under
/var/cache), so that a fresh checkout and CI start empty. A stage runs again
when the content of its inputs changes.
