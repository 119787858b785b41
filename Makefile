# ==============================================================================
# Makefile  kottayam_abd build targets
# ==============================================================================

DESIGN      ?= kottayam_abd
DESIGN_JSON ?= design.json
THREADS     ?= 8

BUILD_DIR   := build/$(DESIGN)
export DESIGN DESIGN_JSON THREADS BUILD_DIR

OPENROAD    := openroad -exit -no_init -threads $(THREADS)
STAGE       := tclsh flow/lib/stage.tcl
FLOW_LIB    := $(wildcard flow/lib/*.tcl) flow/$(DESIGN)/setup.tcl
CLOCK_LIB   := flow/$(DESIGN)/clock.tcl
SDC         := $(wildcard constraints/$(DESIGN).*.sdc)

# ------------------------------------------------------------------------------
# Flow
# ------------------------------------------------------------------------------

.PHONY: setup synth scan floorplan global stitch place tree cts grt route fill eco ci-flow check-floorplan clean-flow

setup:
	@$(STAGE) setup -inputs "flow/stages/setup.tcl $(FLOW_LIB)" \
	    -outputs "$(BUILD_DIR)/setup/macros.txt" -- \
	    "tclsh flow/stages/setup.tcl"

synth: setup
	@$(STAGE) synth -inputs "flow/stages/synth.tcl flow/stages/gates.tcl $(FLOW_LIB) $(DESIGN_JSON) $(BUILD_DIR)/setup/macros.txt" \
	    -outputs "$(BUILD_DIR)/1_synth.v" -- \
	    "yosys -c flow/stages/synth.tcl" \
	    "$(OPENROAD) flow/stages/gates.tcl"

scan: synth
	@$(STAGE) scan -inputs "flow/stages/scan.tcl $(FLOW_LIB) $(BUILD_DIR)/1_synth.v" \
	    -outputs "$(BUILD_DIR)/1_scan.odb $(BUILD_DIR)/1_scan.v" -- \
	    "$(OPENROAD) flow/stages/scan.tcl"

floorplan: scan
	@$(STAGE) floorplan -inputs "flow/stages/floorplan.tcl flow/$(DESIGN)/floorplan.tcl flow/$(DESIGN)/spares.tcl $(FLOW_LIB) $(SDC) $(BUILD_DIR)/1_scan.odb" \
	    -outputs "$(BUILD_DIR)/2_floorplan.odb" -- \
	    "$(OPENROAD) flow/stages/floorplan.tcl" \
	    "STAGE=floorplan STAGE_DB=2_floorplan.odb MODE=shift $(OPENROAD) flow/stages/report_mode.tcl"

global: floorplan
	@$(STAGE) global -inputs "flow/stages/global.tcl $(FLOW_LIB) $(SDC) $(BUILD_DIR)/2_floorplan.odb" \
	    -outputs "$(BUILD_DIR)/3_1_global.odb" -- \
	    "$(OPENROAD) flow/stages/global.tcl" \
	    "STAGE=global STAGE_DB=3_1_global.odb MODE=shift $(OPENROAD) flow/stages/report_mode.tcl"

stitch: global
	@$(STAGE) stitch -inputs "flow/stages/stitch.tcl $(FLOW_LIB) $(BUILD_DIR)/3_1_global.odb" \
	    -outputs "$(BUILD_DIR)/3_2_stitch.odb" -- \
	    "$(OPENROAD) flow/stages/stitch.tcl"

place: stitch
	@$(STAGE) place -inputs "flow/stages/place.tcl $(FLOW_LIB) flow/$(DESIGN)/spares.tcl $(SDC) $(BUILD_DIR)/3_2_stitch.odb" \
	    -outputs "$(BUILD_DIR)/3_place.odb $(BUILD_DIR)/3_place.v" -- \
	    "$(OPENROAD) flow/stages/place.tcl" \
	    "STAGE=place STAGE_DB=3_place.odb MODE=shift $(OPENROAD) flow/stages/report_mode.tcl"

tree: place
	@$(STAGE) tree -inputs "flow/stages/cts.tcl $(FLOW_LIB) $(CLOCK_LIB) $(SDC) $(BUILD_DIR)/3_place.odb" \
	    -outputs "$(BUILD_DIR)/4_1_tree.odb" -- \
	    "$(OPENROAD) flow/stages/cts.tcl"

cts: tree
	@$(STAGE) cts -inputs "flow/stages/cts_repair.tcl $(FLOW_LIB) $(SDC) $(BUILD_DIR)/4_1_tree.odb" \
	    -outputs "$(BUILD_DIR)/4_cts.odb" -- \
	    "$(OPENROAD) flow/stages/cts_repair.tcl" \
	    "STAGE=cts STAGE_DB=4_cts.odb MODE=shift $(OPENROAD) flow/stages/report_mode.tcl"

grt: cts
	@$(STAGE) grt -inputs "flow/stages/grt.tcl flow/$(DESIGN)/antenna.tcl $(FLOW_LIB) $(SDC) $(BUILD_DIR)/4_cts.odb" \
	    -outputs "$(BUILD_DIR)/5_1_grt.odb" -- \
	    "$(OPENROAD) flow/stages/grt.tcl"

route: grt
	@$(STAGE) route -inputs "flow/stages/route.tcl $(FLOW_LIB) $(BUILD_DIR)/5_1_grt.odb" \
	    -outputs "$(BUILD_DIR)/5_2_route.odb" -- \
	    "$(OPENROAD) flow/stages/route.tcl"

fill: route
	@$(STAGE) fill -inputs "flow/stages/fill.tcl $(FLOW_LIB) flow/$(DESIGN)/eco.tcl $(BUILD_DIR)/5_2_route.odb" \
	    -outputs "$(BUILD_DIR)/5_3_fill.odb" -- \
	    "$(OPENROAD) flow/stages/fill.tcl"

eco: fill
	@$(STAGE) eco -inputs "flow/stages/eco.tcl flow/stages/extract.tcl flow/stages/report_mode.tcl $(FLOW_LIB) flow/$(DESIGN)/eco.tcl $(SDC) $(BUILD_DIR)/5_3_fill.odb" \
	    -outputs "$(BUILD_DIR)/6_final.odb" -- \
	    "STAGE_DB=5_3_fill.odb CORNER=ss $(OPENROAD) flow/stages/extract.tcl" \
	    "STAGE_DB=5_3_fill.odb CORNER=ff $(OPENROAD) flow/stages/extract.tcl" \
	    "rm -f $(BUILD_DIR)/5_4_eco.odb; $(OPENROAD) flow/stages/eco.tcl; rc=\$$?; \
	     if [ \$$rc -eq 3 ]; then ECO_RESUME=1 $(OPENROAD) flow/stages/eco.tcl; rc=\$$?; fi; exit \$$rc" \
	    "STAGE_DB=6_final.odb CORNER=ss $(OPENROAD) flow/stages/extract.tcl" \
	    "STAGE_DB=6_final.odb CORNER=ff $(OPENROAD) flow/stages/extract.tcl" \
	    "STAGE=final STAGE_DB=6_final.odb STAGE_SPEF=6_final MODE=func $(OPENROAD) flow/stages/report_mode.tcl" \
	    "STAGE=final STAGE_DB=6_final.odb STAGE_SPEF=6_final MODE=shift $(OPENROAD) flow/stages/report_mode.tcl"

clean-flow:
	rm -rf $(BUILD_DIR)

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

ci-flow: global
	@for mode in func shift; do \
	    MODE=$$mode STAGE_DB=3_1_global.odb $(OPENROAD) flow/stages/ci_checks.tcl \
	        > $(BUILD_DIR)/logs/ci_checks.$$mode.log 2>&1 \
	        || { tail -n 30 $(BUILD_DIR)/logs/ci_checks.$$mode.log; exit 1; }; \
	    grep '^ci:' $(BUILD_DIR)/logs/ci_checks.$$mode.log; \
	done

CHECK_DB ?= $(BUILD_DIR)/3_place.odb

check-floorplan:
	CHECK_DB=$(CHECK_DB) $(OPENROAD) scripts/check_floorplan.tcl

# ------------------------------------------------------------------------------
# Verification and sign-off
# ------------------------------------------------------------------------------

.PHONY: ci cases model-test function early

SIGNOFF_CONFIG := signoff/$(DESIGN).toml
SIGNOFF_OUT    := build/signoff

cases:
	python3 tests/cases/generate.py

model-test:
	python3 model/test_model.py

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(SIGNOFF_OUT)/function

early: global
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD_DIR)/3_1_global.odb -j $(THREADS) --out $(SIGNOFF_OUT)/early

# The floorplan check runs after stitching, so that it judges the chain count
ci: model-test equalizer-test ring-reset-test function ci-flow early stitch
	$(MAKE) check-floorplan CHECK_DB=$(BUILD_DIR)/3_2_stitch.odb

# ------------------------------------------------------------------------------
# Equivalence proofs of surviving mutants
# ------------------------------------------------------------------------------

.PHONY: proofs proofs-bad

PROOF_DIR := build/proofs

proofs:
	sh tests/proofs/run.sh $(PROOF_DIR)

proofs-bad:
	sh tests/proofs/run.sh $(PROOF_DIR)-bad bad

# ------------------------------------------------------------------------------
# Equalizer at the path metric bound
# ------------------------------------------------------------------------------

.PHONY: equalizer-test equalizer-test-bad

EQUALIZER_DIR      := build/equalizer
EQUALIZER_BAD_BITS ?= 23

equalizer-test:
	sh tests/equalizer/run.sh $(EQUALIZER_DIR)/bound

# Passes only when the bench fails on a copy with narrower path metrics
equalizer-test-bad:
	sh tests/equalizer/run.sh $(EQUALIZER_DIR)/bits-$(EQUALIZER_BAD_BITS) $(EQUALIZER_BAD_BITS)

# ------------------------------------------------------------------------------
# Ring reset against the configuration crossing
# ------------------------------------------------------------------------------

.PHONY: ring-reset-test ring-reset-test-bad

RING_RESET_DIR     := build/ring_reset
RING_RESET_BAD_REV ?= 152b63d

ring-reset-test:
	sh tests/ring_reset/run.sh $(RING_RESET_DIR)/current

# Passes only when the test fails on the ring unit of RING_RESET_BAD_REV,
# the last commit before the core held back its copy around a ring reset
ring-reset-test-bad:
	@mkdir -p $(RING_RESET_DIR)
	git show $(RING_RESET_BAD_REV):rtl/abd_ring.sv > $(RING_RESET_DIR)/abd_ring_bad.sv
	@status=0; sh tests/ring_reset/run.sh $(RING_RESET_DIR)/bad $(RING_RESET_DIR)/abd_ring_bad.sv || status=$$?; \
	if [ $$status -eq 1 ]; then echo "ring-reset: the test fails on $(RING_RESET_BAD_REV), as it should"; \
	elif [ $$status -eq 0 ]; then echo "ring-reset: the test passed on $(RING_RESET_BAD_REV), it should fail"; exit 1; \
	else echo "ring-reset: the test could not run on $(RING_RESET_BAD_REV)"; exit 1; fi

# ------------------------------------------------------------------------------
# SRAM port select duty of the workload test, for the power estimates
# ------------------------------------------------------------------------------

.PHONY: select-duty

select-duty:
	sh scripts/select_duty.sh build/select_duty

# ------------------------------------------------------------------------------
# Gate-level simulation
# ------------------------------------------------------------------------------

.PHONY: reset-sim scan-sim

GATESIM_DIR ?= build/gatesim

reset-sim: NETLIST ?= $(BUILD_DIR)/1_synth.v
reset-sim:
	@sh scripts/reset_sim.sh $(NETLIST) $(GATESIM_DIR)/reset

scan-sim: NETLIST ?= $(BUILD_DIR)/3_place.v
scan-sim:
	@python3 scripts/scan_sim.py $(NETLIST) --out $(GATESIM_DIR)/scan

# ------------------------------------------------------------------------------
# Stream-out and hand-off views
# ------------------------------------------------------------------------------

.PHONY: gds views views-commit views-check

PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
KIT_LIBS     := $(PDK_ROOT)/sky130A/libs.ref
VIEW_DIR     := $(BUILD_DIR)/views
VIEW_CORNERS := ss tt ff
COMMITTED    := $(DESIGN).lef $(DESIGN).func.sdc $(DESIGN).shift.sdc $(foreach corner,$(VIEW_CORNERS),$(DESIGN).$(corner).lib)
VIEWS        := $(addprefix $(VIEW_DIR)/,$(DESIGN).v $(DESIGN).pg.v $(foreach corner,$(VIEW_CORNERS),$(DESIGN).$(corner).spef) $(COMMITTED))

gds: eco
	@$(STAGE) gds -inputs "flow/stages/def.tcl flow/stages/gds.py $(BUILD_DIR)/6_final.odb" \
	    -outputs "$(BUILD_DIR)/6_final.def $(BUILD_DIR)/6_final.gds" -- \
	    "$(OPENROAD) flow/stages/def.tcl" \
	    "klayout -zz -r flow/stages/gds.py -rd source=$(BUILD_DIR)/6_final.def -rd top=$(DESIGN) \
	        -rd tech=$(PLATFORM_DIR)/sky130hd.lyt \
	        -rd lefs=$(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef,$(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
	        -rd cells=$(KIT_LIBS)/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
	        -rd macro_lefs=$(BUILD_DIR)/setup/lef -rd macro_gds=$(KIT_LIBS)/sky130_sram_macros/gds \
	        -rd out=$(BUILD_DIR)/6_final.gds"

# A final database that was built elsewhere takes its views with VIEWS_AFTER
# left empty, so that make does not rebuild the flow first.
VIEWS_AFTER ?= eco

views: $(VIEWS_AFTER)
	@$(STAGE) views -inputs "flow/stages/views.tcl $(FLOW_LIB) $(SDC) $(BUILD_DIR)/6_final.odb" \
	    -outputs "$(VIEWS)" -- \
	    "VIEW=netlist $(OPENROAD) flow/stages/views.tcl" \
	    $(foreach corner,$(VIEW_CORNERS),"VIEW=parasitics CORNER=$(corner) $(OPENROAD) flow/stages/views.tcl") \
	    "VIEW=sdc MODE=func $(OPENROAD) flow/stages/views.tcl" \
	    "VIEW=sdc MODE=shift $(OPENROAD) flow/stages/views.tcl" \
	    $(foreach corner,$(VIEW_CORNERS),"VIEW=model CORNER=$(corner) $(OPENROAD) flow/stages/views.tcl")

views-commit: views
	@mkdir -p views
	cp $(addprefix $(VIEW_DIR)/,$(COMMITTED)) views/

# The release notes list the rebuilt netlists, GDS and SPEF, which are not
# committed, with their sizes and checksums. RUN names the build.
RELEASE_RUN      ?= $(shell git rev-parse --short HEAD)
RELEASE_MANIFEST ?= runs/release-manifest-1.1.rst
RELEASE_FILES    := $(VIEW_DIR)/$(DESIGN).v $(VIEW_DIR)/$(DESIGN).pg.v $(BUILD_DIR)/6_final.gds \
                    $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(DESIGN).$(corner).spef) \
                    $(addprefix $(VIEW_DIR)/,$(COMMITTED))

.PHONY: release-manifest
release-manifest:
	python3 scripts/release_manifest.py $(RELEASE_MANIFEST) "$(RELEASE_RUN)" $(RELEASE_FILES)

# Two builds of one commit repeat when their lists are equal.
.PHONY: stage-digests
stage-digests:
	sh scripts/stage_digests.sh $(BUILD_DIR) $(BUILD_DIR)/stage-digests.txt

views-check: views
	@failed=""; \
	$(OPENROAD) scripts/check_lef_pins.tcl || failed="$$failed lef"; \
	for corner in $(VIEW_CORNERS); do \
	    CORNER=$$corner $(OPENROAD) scripts/check_port_timing.tcl || failed="$$failed $$corner"; \
	done; \
	if [ -n "$$failed" ]; then echo "views: failed:$$failed"; exit 1; fi

# ------------------------------------------------------------------------------
# Full sign-off
# ------------------------------------------------------------------------------

.PHONY: signoff clock-check spare-check sram-budgets scan-enable-check

FINAL_DB := $(BUILD_DIR)/6_final.odb

clock-check:
	CHECK_DB=$(CHECK_DB) CHECK_SPEF=$(CHECK_SPEF) CHECK_CORNER=$(CHECK_CORNER) $(OPENROAD) scripts/clock_tree_check.tcl

spare-check:
	CHECK_DB=$(CHECK_DB) $(OPENROAD) scripts/spare_cells.tcl

sram-budgets:
	CHECK_DB=$(CHECK_DB) CHECK_SPEF=$(CHECK_SPEF) CHECK_MODE=$(CHECK_MODE) $(OPENROAD) scripts/sram_budgets.tcl

# Runs on the final database and its views' parasitics unless told
# otherwise. SCAN_ENABLE_LIMIT replaces the limit for a trial.
scan-enable-check: CHECK_DB = $(FINAL_DB)
scan-enable-check: CHECK_SPEF = $(VIEW_DIR)/$(DESIGN).$(or $(CHECK_CORNER),ss).spef
scan-enable-check:
	CHECK_DB=$(CHECK_DB) CHECK_SPEF=$(CHECK_SPEF) CHECK_CORNER=$(CHECK_CORNER) SCAN_ENABLE_LIMIT=$(SCAN_ENABLE_LIMIT) $(OPENROAD) scripts/scan_enable_check.tcl

# Every check runs even when an earlier one fails, and the target fails at
# the end if any did.
signoff: eco gds views
	@failed=""; \
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --record --out $(SIGNOFF_OUT)/full || failed="$$failed signoff"; \
	$(MAKE) --no-print-directory check-floorplan CHECK_DB=$(FINAL_DB) || failed="$$failed floorplan"; \
	$(MAKE) --no-print-directory clock-check CHECK_DB=$(FINAL_DB) CHECK_SPEF=$(BUILD_DIR)/views/$(DESIGN).ss.spef || failed="$$failed clock"; \
	$(MAKE) --no-print-directory sram-budgets CHECK_DB=$(FINAL_DB) CHECK_SPEF=$(BUILD_DIR)/views/$(DESIGN).ss.spef || failed="$$failed sram"; \
	$(MAKE) --no-print-directory scan-enable-check CHECK_DB=$(FINAL_DB) CHECK_SPEF=$(BUILD_DIR)/views/$(DESIGN).ss.spef || failed="$$failed scan-enable"; \
	$(MAKE) --no-print-directory spare-check CHECK_DB=$(FINAL_DB) || failed="$$failed spares"; \
	$(MAKE) --no-print-directory scan-sim NETLIST=$(BUILD_DIR)/views/$(DESIGN).v || failed="$$failed scan-sim"; \
	$(MAKE) --no-print-directory reset-sim NETLIST=$(BUILD_DIR)/views/$(DESIGN).v || failed="$$failed reset-sim"; \
	$(MAKE) --no-print-directory views-check || failed="$$failed views"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: the command and every own check ran and passed"
