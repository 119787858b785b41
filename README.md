# Kottayam-ABD

Kottayam-ABD is the extended-range access burst detector of a GSM-R trackside
baseband. It finds handover and random-access bursts from trains at up to
500 km/h on four carriers, in cells that reach 90 km, and reports timing
advance, frequency offset, sequence and 36 soft bits for each searched
timeslot. It is one flat block, `kottayam_abd`, on sky130hd at 81.25 MHz with
ten `sky130_sram_1kbyte_1rw1r_32x256_8` macros.

![Routed block](runs/route-13.png)

The picture is main's layout, run route-13.

Main is **signed off** on run route-13: `make signoff` at commit
83e3cc7 ended `SIGNOFF PASS kottayam_abd: 30 passed; not applicable: lock, frozen, levels, record`
([runs/route-13-signoff.txt](runs/route-13-signoff.txt)), and every project
check passed. Route-13 built main from a clean clone with build/ an empty
link, at the design inputs of commit 1c4f205, at eight threads; run
route-14 built the same commit beside it at four threads and gave the same
35 stage digests ([runs/route-13-digests.txt](runs/route-13-digests.txt)). Main is not a release. It carries release
1.1's changes and the ring reset mend listed below, but release 1.1 is not
cut, because its area target is missed (signoff/pending) and no release
run was made. The commits after 83e3cc7 change only the records and the
documents, which no stage of the flow reads.

The last release is 1.0.1, the annotated tag `v1.0.1` on commit 0052925,
whose design inputs are those of commit a999ba0. Runs route-6 and route-7
built it twice and signed it off, and run rebuild-1.0.1 built it again on
another machine at eight and four threads, with route-6's 33 stage digests
and `SIGNOFF PASS kottayam_abd: 31 passed; not applicable: frozen, levels, record`
in both ([runs/rebuild-1.0.1.rst](runs/rebuild-1.0.1.rst)). Release 1.0
(tag `v1.0`, commit 9985cfb) was signed off by route-5, but a clean rebuild
of it failed (run rebuild-1.0). The release notes (doc/release.rst) name
each release by tag and by commit.

RTL freeze: the RTL was frozen at commit db8f860. It was changed after the
freeze, at 31e6652 and de9e4f1, because route-2's slack report put the
setup miss on the equalizer's and estimator's long paths and the size
target called for dropping the delay-oriented mapping that those paths
needed. A later RTL change needs a reason from a report, a review finding
or a failing test. Release 1.0.1 touches no RTL. Since then the SRAM port
clock gates changed the macro wrapper, for the clock-pin power that
route-6's power table shows, and the ring reset mend changed the ring unit
(d7da8d4), for the faults that the ring reset test shows on the unit
before it.

## Changes on main since release 1.0.1

Route-6's measurements by stage, unit and power class
([runs/route-6-tables.rst](runs/route-6-tables.rst), made by
`scripts/stage_tables.py`) led to the first five changes:

- register banks of eight or more flops under one enable are clocked
  through a gate from synthesis instead of hold multiplexers, with every
  test enable on scan_en (specification, section 8.3);
- each SRAM port is clocked through a gate enabled by its select and the
  select of the cycle before, since the macro view charges its clock-pin
  energy on every edge (specification, section 7);
- 56 spare-cell groups (504 cells) sit in the band, and the outline is sized
  at 46% with them (specification, sections 9.1 and 9.4);
- global route puts a buf_8 at the sink of a one-sink net that would take
  ten diodes or more, and small gate clones are sdlclkp_1 up to 9 fF, never
  at an SRAM clock pin;
- the clk_ring banks stay on hold multiplexers, the stages that repair hold
  take the scan inputs 0.15 ns earlier than their budget, and the ECO
  routes the block whole in a new session when the router stops on a pin
  without an access point (DRT-1231);
- a ring reset no longer reaches the core through the load toggle. The
  core brings the ring domain's reset in through its own synchronizer,
  keeps its copy until the ring's own load, drops a copy that the reset
  could have met, and captures its counters at the reset (interface
  datasheet, section 6.2; specification, section 8). `make
  ring-reset-test` checks it in CI.
- the SDC gives the SRAM clock pins the block's setup uncertainty of
  0.35 ns beside their hold uncertainty of 0.069 ns, in both modes
  (specification, section 7). On route-13 every SRAM input still meets
  setup with 4.126 ns or more (`make sram-budgets`).

The workload test now selects every timeslot of every carrier, four
searches a timeslot, and route-13's power and IR drop come from it.
Route-9's and route-6's came from a workload with every other timeslot
selected.

## Targets and results

Each figure names the run that produced it; the runs record
([runs/README.rst](runs/README.rst)) gives the stages, commits and reports.
Route-13 is main (signed off, not released) and route-6 is release 1.0.1
(route-7 and rebuild-1.0.1 gave the same layout). Power figures name the
workload's rate: route-13's workload test selects every timeslot of every
carrier, four searches a timeslot, and route-6's selected every other
timeslot, two searches a timeslot.

| Target | Limit | Route-13 (main) | Route-6 (release 1.0.1) |
|---|---|---|---|
| Core clock, setup at ss | 12.307 ns (81.25 MHz), no violation | met in both modes at every corner, worst +0.073 ns (signoff slack, 45 of 45) | +0.227 ns |
| Hold at ss and ff, both modes | no violation | met, worst +0.029 ns (shift at ff) | +0.032 ns |
| Search time | at most 8,000 cycles | 6,521 cycles (signoff bench) | 6,521 cycles |
| Sample read latency | at most 5 cycles | 5 cycles (signoff bench) | 5 cycles |
| 512x32 macros in any netlist | none | none | none |
| Standard cells | about 39,000 placed; size ceiling 78,000 | 45,695 synthesized, 51,206 placed, 55,850 final | 50,915, 56,333, 65,951 |
| Function cell area (release 1.1) | at most 581,445 um2 | 611,403 um2, **missed** (plus 4,134 um2 of spare cells; cell area 615,537 um2) | 646,053 um2 |
| Logic and clock power (release 1.1) | at most 55.4 mW | 31.7 mW at four searches a timeslot, met (151.7 mW at tt with 120 mW taken for the SRAMs) | 61.6 mW at two searches a timeslot (181.6 mW) |
| Outline | 3:2, 46% starting utilization, die at most 5,412,500 um2 | core 2,806.00 x 1,868.64 um at 46.06%; die 2,826.21 x 1,890.81 um (5,343,812 um2) | die 2,842.61 x 1,901.74 um (5,405,881 um2) |
| Core clock insertion delay, skew | at most 3.5 ns, 0.6 ns at ss | 3.327 ns, 0.535 ns (clock_tree_check.tcl) | 3.189 ns, 0.508 ns |
| Clock pin slew at tt | 150 ps | 132.64 ps (signoff clocks) | 130 ps |
| Slew, load, fanout | Liberty and SDC limits | met at every corner in both modes (signoff electrical, 19 of 19) | met |
| Static IR drop | 3% per rail, 12 mW per SRAM | 1.49 mV (0.083%) on VPWR, 1.31 mV (0.073%) on VGND, at four searches a timeslot | 1.90 mV (0.106%) at two searches a timeslot |
| Routing layers | signals met1 to met4, grid on met5 | met; no open, no antenna violation | met |
| DRC, LVS, placement | clean | clean: the kit's deck with no marker, LVS 10 of 10, placement 4 of 4 | clean |
| Scan chains | 8 chains, shift through every one | 8 chains, 9,212 flops, shifted (scan_sim.py); 56 spare flops off the chains | 8 chains, 9,071 flops |
| scan_en settling | within the 20 ns low phase of the shift clock | 14.613 ns (scan_enable_check.tcl) | 12.318 ns |
| Reset | no control output unknown after reset | none unknown (reset_sim.sh) | none unknown |
| Timing models | within 20 ps of flat timing or more pessimistic | at most 0.009 ns at ss, 0.002 ns at tt, 0.001 ns at ff (views-check) | 0.005, 0.003, 0.000 ns |
| Repeatable build | two clean builds give one layout | 35 of 35 stage and hand-off digests equal in route-13 (8 threads) and route-14 (4 threads), side by side (stage-digests) | 33 of 33 digests in four clean builds, on two machines, at 8 and 4 threads |

Paths through the SRAMs rest on the macro's typical-only timing view,
scaled by the block's own corner ratio (specification, section 7), and are
estimates, as are the SRAM power and the IR drop.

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

signoff/pending lists the one item that route-13 leaves open: the release
1.1 function cell area target, missed by 29,958 um2 (route-9 came closest,
at 607,012 um2, before the ring reset mend added 130 flops). The 1,943 gate
clones, about 41,000 um2, limit it. These weaknesses stand as well:

- The model's sanity test lists two misses on the workload case with every
  timeslot selected: two bursts with a second path decode with 10 and 1
  data bit errors, and one noise-only slot is reported as a detection at
  peak code 161 against the threshold of 144 (verification notes,
  section 1).
- Route-13's insertion delay is 3.327 ns at ss, 173 ps under the limit.
- The ECO's router stopped on route-9 and on runs C and D on a pin whose
  net and cells it had not changed (DRT-1231). The cause was not found.
  The ECO routes the saved database whole in a new session after such a
  stop, which takes about 30 minutes more. Route-11 did not stop; route-13
  stopped on `u_ring.configuration_copy[103]$_DFFE_PN0P_/RESET_B` and was
  routed whole.
- The ring reset test checks the core's hold-back of a copy that a ring
  reset met by its logic only. No simulation here models a reset clearing
  flops at different times, and the sign-off's crossing check judges
  structure, not the data's stability.
- The flow repairs hold against the functional SDC only. The scan inputs
  get a 0.15 ns hold budget in the flow for shift mode's other reference
  register; other shift-only hold paths are first seen at sign-off.
- The scan_en tree is a chain of about 14 buffers from repair_design, so
  clk must stay low 14.613 ns after a scan_en change at ss (route-13). No
  capture cycle is simulated (design review, finding G1).

- Paths through the SRAMs, the power and the IR drop rest on the macro's
  typical-only timing view, scaled by a ratio of the kit's cell delays, and
  on 12 mW for each SRAM, and are estimates. DRC did not check density, and
  the SRAMs are black boxes to DRC and LVS.
- The SRAMs' early factor of 0.66 reaches their hold checks as 0.019 ns of
  extra hold uncertainty, not as a check derate, because the sign-off's sdc
  check reads any early check derate below 1 as kinder, which on the
  macro's negative hold time is wrong (specification, section 7).
- Builds were compared at eight and four threads (route-6, route-7 and
  rebuild-1.0.1 for release 1.0.1; route-9 and route-10, route-11 and
  route-12, route-13 and route-14 for main), always side by side. Other thread counts were not
  built.
- The timing models lie 0.174 to 0.292 ns below flat timing at the
  outputs at ss on route-13, because flat timing captures an output at its reference register's
  late arrival (integration notes, section 2.3). The reset ports' arcs have
  no budget and are not compared.
- The path metric bound test cannot fail on 25-bit or 24-bit metrics,
  because |D| stays below 2^23; it fails on 23-bit metrics
  (verification notes, section 2.1).
- The placed cell count, 51,206 on route-13, stays 31% above the 39,000 of
  the plan (specification, section 5).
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
unless given. The layout is the same at eight threads and at four (runs
rebuild-1.0.1, route-12 and route-14). On the machine of route-13, with
route-14 beside it, `make gds views` took 2 h 8 min at eight threads (global
placement 15 min, detailed routing 32 min, the ECO 64 min, 40 of them more
than route-11's because it routed the block whole after a DRT-1231 stop)
and 3 h 21 min of stages at four, and `make signoff` took 47 min more for
the sign-off command and the project's own checks.

build/ should be a link to a folder outside the checkout (for example under
/var/cache), so that a fresh checkout and CI start empty. A stage runs again
when the content of its inputs changes.
