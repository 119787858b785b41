# Kottayam-ABD

Kottayam-ABD is the extended-range access burst detector of a GSM-R trackside
baseband. It finds handover and random-access bursts from trains at up to
500 km/h on four carriers, in cells that reach 90 km, and reports timing
advance, frequency offset, sequence and 36 soft bits for each searched
timeslot. It is one flat block, `kottayam_abd`, on sky130hd at 81.25 MHz with
ten `sky130_sram_1kbyte_1rw1r_32x256_8` macros.

![Routed block](runs/route-5.png)

The block is **signed off**. Run route-5 rebuilt it from a clean checkout
of commit 0bee4de with build/ an empty link, with `make views` and then
`make signoff` (the sign-off at commit 75205aa, whose changes after 0bee4de
touch the GDS writer's timestamps, the records, the views and the checks,
and no other stage). Its sign-off ended `SIGNOFF PASS kottayam_abd: 31
passed; not applicable: frozen, levels, record`
([runs/route-5-signoff.txt](runs/route-5-signoff.txt)), and every project
check passed. The release run on the same build, `signoff run
signoff/kottayam_abd.toml --release`, ended `SIGNOFF PASS kottayam_abd: 32
passed; not applicable: frozen, levels`
([runs/release-1.0-signoff.txt](runs/release-1.0-signoff.txt)). Release
1.0 is the annotated tag `v1.0`, which holds these design inputs and the
route-5 records; its notes, with the size and SHA-256 of every rebuilt
file, are doc/release.rst. The pending list is empty.

RTL freeze: the RTL was frozen at commit db8f860. It was changed after the
freeze, at 31e6652 and de9e4f1, because route-2's slack report put the
setup miss on the equalizer's and estimator's long paths and the size
target called for dropping the delay-oriented mapping that those paths
needed. A later RTL change needs a reason from a report, a review finding
or a failing test.

## Targets and results

Each figure names the run that produced it; the runs record
([runs/README.rst](runs/README.rst)) gives the stages, commits and reports.
Route-5 ran its stages at commit 0bee4de and its sign-off at 75205aa
([runs/route-5.rst](runs/route-5.rst)).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at ss | 12.307 ns (81.25 MHz), no violation | met in both modes at every corner (sign-off slack 45 of 45, worst setup +0.256 ns) | route-5, signoff slack |
| Hold at ss and ff, both modes | no violation | met (sign-off worst +0.029 ns) | route-5, signoff slack |
| Search time | at most 8,000 cycles | 6,521 cycles | route-5, signoff bench |
| Sample read latency | at most 5 cycles | 5 cycles | route-5, signoff bench |
| 512x32 macros in any netlist | none | none | route-5, synthesis check |
| Standard cells | about 39,000 placed; size ceiling 78,000 | 50,612 synthesized, 55,757 placed, 66,445 final (the specification takes 55,757 as the size, section 5) | route-5, stage reports |
| Outline | 3:2, 46% starting utilization, die at most 5,412,500 um2 | core 2,820.72 x 1,879.52 um, 46.03%; die 2,840.92 x 1,900.61 um (5,399,500 um2) | route-5, floorplan check, signoff goals |
| Core clock insertion delay, skew | at most 3.5 ns, 0.6 ns at ss | 3.334 ns, 0.460 ns, extracted with the kit's rules | route-5, clock_tree_check.tcl |
| Clock pin slew at tt | 150 ps (sign-off clocks) | met | route-5, signoff clocks |
| Slew, load, fanout | Liberty and SDC limits | met at every corner in both modes (19 of 19) | route-5, signoff electrical |
| Static IR drop | 3% per rail, 12 mW per SRAM | VPWR 1.87 mV (0.104%), VGND 1.90 mV (0.106%), fed over the met5 pins at the west and east edges | route-5, signoff ir |
| Power | functional workload | 181.7 mW at tt, with 12 mW taken for each of the ten SRAMs | route-5, signoff power |
| Routing layers | signals met1 to met4, grid on met5 | met; no open, no antenna violation | route-5, signoff routing and antenna |
| DRC, LVS, placement | clean | clean: 236 rules of the kit's deck with no marker, LVS 10 of 10, placement 4 of 4 | route-5, signoff drc, lvs and placement |
| Scan chains | 8 chains, shift through every one | 8 chains, 9,071 flops, shifted | route-5, scan_sim.py |
| Reset | no control output unknown after reset | none unknown | route-5, reset_sim.sh |

Paths through the SRAMs rest on the macro's typical-only timing view and are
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

Nothing is on the pending list. These weaknesses stand:

- Paths through the SRAMs, the power and the IR drop rest on the macro's
  typical-only timing view and on 12 mW for each SRAM, and are estimates.
  DRC did not check density, and the SRAMs are black boxes to DRC and LVS.
- The Liberty models are kinder than flat timing at the inputs by up to
  0.40 ns at ss (integration notes, section 2.3), and the cell count stays
  43% above the 39,000 of the plan (specification, section 5).
- Global route did not repeat between route-4 and route-5 on the same
  inputs and thread count (65,551 and 65,843 cells); the stages before it
  did. The cause has not been looked into.
- The ECO's second read of the routed extraction, after its clock delay
  buffers, skips 52 pin entries of the 13 branch nets that those buffers
  split (STA-1651), so its repair sees partial parasitics there. The final
  report and the sign-off read a fresh extraction.
- The stage scripts repeat their read-and-mode preamble and the antenna
  repair's pin-buffer guard (duplicates); moving them into flow/lib would
  rerun every stage.

## Layout of the repository

| Folder | Content |
|---|---|
| doc/ | specification, interface datasheet, design review, verification and integration notes, release notes |
| model/ | bit-accurate Python reference model and its sanity test |
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | self-checking top-level testbench; tb/gate/ holds the gate-level benches and SRAM model |
| tests/cases/ | test vectors written by tests/cases/generate.py from the model |
| tests/proofs/, tests/faults/ | mutant equivalence proofs; the planted faults that the sign-off puts into its copy of the project |
| constraints/ | SDC by mode (func, shift), clock and interface |
| flow/ | Tcl flow: library, block settings (setup, floorplan, clock, ECO), stage scripts |
| scripts/ | the project's own checks: floorplan and scan targets, clock insertion and skew, scan shift and reset simulations, LEF pins and port timing of the views; placement pictures and cell counts by unit |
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
| `make ci` | the test command: model test, `signoff --only lock,design,bench,coverage,mutants`, flow through global placement with its checks, `signoff --early` on the placed database, floorplan target check |
| `make eco` | every layout stage to the final database: synthesis, scan replacement, floorplan and grid, placement, scan stitching, clock tree, repair, global and detailed routing, fill, ECO; a database per stage under build/kottayam_abd |
| `make gds views` | the GDS and the hand-off views (netlists, LEF, SPEF, SDC, Liberty) |
| `make signoff` | all of the above, the whole `signoff run`, and the project's own checks on the final layout |
| `make check-floorplan`, `make clock-check` | floorplan and scan targets; core clock insertion delay and skew at ss (`CHECK_CORNER=tt` or `ff` prints that corner) |
| `make release-manifest` | size and SHA-256 of the rebuilt netlists, GDS, SPEF and views, for the release notes |
| `make scan-sim`, `make reset-sim` | scan shift through every chain; four-state reset simulation of a netlist |
| `make views-commit`, `make views-check` | copy the built LEF, Liberty and SDC into views/; compare the LEF pins with the placed pins and the Liberty port timing with the SDC budgets |
| `make proofs`, `make proofs-bad` | SymbiYosys equivalence proofs of surviving mutants; the same proofs on planted mutants, which must fail |
| `make cases` | writes the test vectors |

The records use `THREADS=8`. Route-5 ran from a clean checkout with
build/ an empty link in about 2 h 19 min of runs: a minute to the
floorplan, 1 h 31 min from global placement through the ECO stage (34 min)
to the views, and 47 min for the GDS, the sign-off (its DRC deck 38 min)
and the project's own checks. The release run took another 41 min at six
threads, beside the sign-off.
build/ should be a link to a folder outside the checkout (for example under
/var/cache), so that a fresh checkout and CI start empty. A stage runs again
when the content of its inputs changes.
