# Kottayam-ABD

Kottayam-ABD is the extended-range access burst detector of a GSM-R trackside
baseband. It finds handover and random-access bursts from trains at up to
500 km/h on four carriers, in cells that reach 90 km, and reports timing
advance, frequency offset, sequence and 36 soft bits for each searched
timeslot. It is one flat block, `kottayam_abd`, on sky130hd at 81.25 MHz with
ten `sky130_sram_1kbyte_1rw1r_32x256_8` macros.

![Placed block](runs/trial_place.png)

The block is **not signed off**. The trial netlist has been placed; clock
tree, routing and the full sign-off run are the next work.

## Targets and results

Each figure names the run that produced it; the runs record
([runs/README.rst](runs/README.rst)) gives the commands and the commit.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock | 12.307 ns (81.25 MHz) | placed WNS −0.332 ns at ss (ideal clocks) | trial-2, placed |
| Search time | at most 8,000 cycles | 5,735 cycles | bench workload run, commit 865f4aa |
| Sample read latency | at most 5 cycles | 5 cycles | bench echo run, commit 865f4aa |
| 512x32 macros in any netlist | none | none | synthesis check |
| Standard cells | about 39,000 placed | 68,894 placed at H = 3 | trial-2, placed |
| Outline | 3:2, 46% starting utilization | 2,823.94 x 1,879.52 um core, 46.1% | trial-2, floorplan |
| Insertion delay, skew | 3.5 ns, 0.6 ns | not measured (no clock tree yet) | |
| Static IR drop | 3% per rail | not measured | |
| Setup, hold at ss and ff | no violation | TNS −13.60 ns at ss, hold +0.170 ns at ff (ideal clocks) | trial-2, placed |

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

## Layout of the repository

| Folder | Content |
|---|---|
| doc/ | specification, interface datasheet, design review |
| model/ | bit-accurate Python reference model and its sanity test |
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | self-checking top-level testbench |
| tests/cases/ | test vectors written by tests/cases/generate.py from the model |
| constraints/ | SDC by mode (func, shift), clock and interface |
| flow/ | Tcl flow: library, block settings, stage scripts |
| scripts/ | the project's own checks (floorplan and scan targets) |
| signoff/ | sign-off configuration, locked limits, open items |
| runs/ | runs table, run records, layout picture |

## Tools

The project needs Yosys (with read_slang), OpenROAD, Verilator, Icarus
Verilog, KLayout, Python 3 with NumPy, GNU make, the sky130A PDK with
sky130_fd_sc_hd and sky130_sram_macros under `$PDK_ROOT`, and the `signoff`
command, which is the project's sign-off. `.ci/run` installs the Debian
packages that it uses.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: model test, `signoff --only lock,design,bench,mutants`, flow through global placement with its checks, `signoff --early` on the placed database, floorplan target check |
| `make place` | synthesis, scan replacement, floorplan, power grid, placement with repair; a database per stage under build/kottayam_abd |
| `make check-floorplan` | holds the placed database to the floorplan and scan targets |
| `python3 tests/cases/generate.py` | writes the test vectors |

build/ should be a link to a folder outside the checkout (for example under
/var/cache), so that a fresh checkout and CI start empty. A stage runs again
when the content of its inputs changes.
