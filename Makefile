# ----------------------------------------------------------------------
# Makefile            Synthesis to placement of tcon_pixel
# ----------------------------------------------------------------------

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

export FLOW_HOME ?= /opt/orfs/flow
export BUILD     := build/flow
export THREADS   := 4
export SDC_FUNC  := constraints/func.sdc
export SDC_SHIFT := constraints/shift.sdc
export TMPDIR    := /tmp

TRIAL    := build/synth_trial
OPENROAD := openroad -exit -no_init -threads $(THREADS)
YOSYS    := yosys -q

RTL      := $(sort $(wildcard rtl/*.v))
PLATFORM := flow/platform.tcl
ASAP7    := $(FLOW_HOME)/platforms/asap7

# Release 1.1 is the ECO pol_inv on the release 1.0 database, and
# release 1.2 adds spare cells to the release 1.1 database.
ECO_NAME    := pol_inv
ECO_DIR     := build/eco/$(ECO_NAME)
ECO_SRC     := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/$(ECO_NAME)/*.patch))
ECO_COPIED  := $(RTL) $(sort $(wildcard tb/*.sv tb/models/*.v model/*.py tests/*.py tests/cases/*.hex tests/formal/*))
ECO_THREADS := 8
SPARES_DIR  := build/eco/spares

.PHONY: all synth synth_trial floorplan pdn place cts groute droute eco final gds early slvt timing clean \
        test test-model test-lane four-state formal-scan check-floorplan function ci
.DELETE_ON_ERROR:

all: place

# ----------------------------------------------------------------------
# Stage stamps
# ----------------------------------------------------------------------

# Every stage is keyed on a stamp, which holds the hash of the stage's
# inputs and of the stamp above it. A stamp is rewritten only when its hash
# changes, so a build folder brought into a new checkout, where every source
# is newer than the outputs, is used up to the first stage whose inputs
# changed. The folder must be copied with its dates (cp -a, rsync -a or tar),
# since each output is still compared with the one above it.
#
# An input is a file, or env:NAME for a variable that the stage reads. A
# script that a stage sources must be added to the stage's list. The stamp
# recipes carry + so that make -n runs them and lists only the stages that
# would run.
PLATFORM_INPUTS := $(PLATFORM) $(ASAP7)/setRC.tcl env:FLOW_HOME env:CORNERS
FUNC_INPUTS     := constraints/func.sdc /opt/signoff/sdc.tcl

.PHONY: FORCE

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

SYNTH_INPUTS := $(RTL) flow/synth.tcl scripts/slvt_share.tcl \
                $(FLOW_HOME)/platforms/common/lcu_kogge_stone.v $(FLOW_HOME)/scripts/abc_speed.script \
                env:FLOW_HOME env:LANES env:THREADS

synth: $(BUILD)/1_synth.v

$(BUILD)/1_synth.stamp: FORCE
	+@scripts/stamp.sh $@ $(SYNTH_INPUTS)

$(BUILD)/1_synth.v: $(BUILD)/1_synth.stamp
	@mkdir -p $(BUILD)
	SYNTH_NETLIST=$@ $(YOSYS) -l $(BUILD)/1_synth.log -c flow/synth.tcl
	SLVT_INPUT=$@ $(OPENROAD) -log $(BUILD)/1_synth_slvt.log scripts/slvt_share.tcl

# Trial count at one lane, for the sizing decision only
SYNTH_TRIAL_INPUTS := $(RTL) flow/synth.tcl \
                      $(FLOW_HOME)/platforms/common/lcu_kogge_stone.v $(FLOW_HOME)/scripts/abc_speed.script \
                      env:FLOW_HOME

synth_trial: $(TRIAL)/1_synth.v

$(TRIAL)/1_synth.stamp: FORCE
	+@scripts/stamp.sh $@ $(SYNTH_TRIAL_INPUTS)

$(TRIAL)/1_synth.v: $(TRIAL)/1_synth.stamp
	@mkdir -p $(TRIAL)
	LANES=1 SYNTH_NETLIST=$@ $(YOSYS) -l $(TRIAL)/1_synth.log -c flow/synth.tcl

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

FLOORPLAN_INPUTS := flow/floorplan.tcl flow/scan_replace.tcl $(ASAP7)/openRoad/make_tracks.tcl \
                    $(PLATFORM_INPUTS) env:THREADS

floorplan: $(BUILD)/2_floorplan.odb

$(BUILD)/2_floorplan.stamp: $(BUILD)/1_synth.stamp FORCE
	+@scripts/stamp.sh $@ $< $(FLOORPLAN_INPUTS)

$(BUILD)/2_floorplan.odb: $(BUILD)/2_floorplan.stamp $(BUILD)/1_synth.v
	$(OPENROAD) -log $(BUILD)/2_floorplan.log flow/floorplan.tcl

# ----------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------

PDN_INPUTS := flow/pdn.tcl $(ASAP7)/openRoad/tapcell.tcl \
              $(PLATFORM_INPUTS) env:THREADS

pdn: $(BUILD)/3_pdn.odb

$(BUILD)/3_pdn.stamp: $(BUILD)/2_floorplan.stamp FORCE
	+@scripts/stamp.sh $@ $< $(PDN_INPUTS)

$(BUILD)/3_pdn.odb: $(BUILD)/3_pdn.stamp $(BUILD)/2_floorplan.odb
	$(OPENROAD) -log $(BUILD)/3_pdn.log flow/pdn.tcl

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

PLACE_INPUTS := flow/place.tcl flow/scan_stitch.tcl \
                $(PLATFORM_INPUTS) $(FUNC_INPUTS) env:THREADS

place: $(BUILD)/4_place.odb

$(BUILD)/4_place.stamp: $(BUILD)/3_pdn.stamp FORCE
	+@scripts/stamp.sh $@ $< $(PLACE_INPUTS)

$(BUILD)/4_place.odb: $(BUILD)/4_place.stamp $(BUILD)/3_pdn.odb
	$(OPENROAD) -log $(BUILD)/4_place.log flow/place.tcl

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

CTS_INPUTS := flow/cts.tcl flow/clock_trunk.tcl flow/clock_balance.tcl flow/sram_clocks.tcl flow/scan_order.tcl \
              flow/cts_repair.tcl flow/off_macros.tcl \
              $(PLATFORM_INPUTS) $(FUNC_INPUTS) env:THREADS

cts: $(BUILD)/5_cts.odb

$(BUILD)/5_cts.stamp: $(BUILD)/4_place.stamp FORCE
	+@scripts/stamp.sh $@ $< $(CTS_INPUTS)

$(BUILD)/5_cts.odb: $(BUILD)/5_cts.stamp $(BUILD)/4_place.odb
	$(OPENROAD) -log $(BUILD)/5_cts.log flow/cts.tcl
	$(OPENROAD) -log $(BUILD)/5_cts_repair.log flow/cts_repair.tcl

# ----------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------

GROUTE_INPUTS := flow/groute.tcl flow/off_macros.tcl \
                 $(PLATFORM_INPUTS) $(FUNC_INPUTS) env:THREADS

groute: $(BUILD)/6_groute.odb

$(BUILD)/6_groute.stamp: $(BUILD)/5_cts.stamp FORCE
	+@scripts/stamp.sh $@ $< $(GROUTE_INPUTS)

$(BUILD)/6_groute.odb: $(BUILD)/6_groute.stamp $(BUILD)/5_cts.odb
	$(OPENROAD) -log $(BUILD)/6_groute.log flow/groute.tcl

# ----------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------

DROUTE_INPUTS := flow/droute.tcl \
                 $(PLATFORM_INPUTS) env:ROUTE_THREADS

droute: $(BUILD)/6_droute.odb

$(BUILD)/6_droute.stamp: $(BUILD)/6_groute.stamp FORCE
	+@scripts/stamp.sh $@ $< $(DROUTE_INPUTS)

$(BUILD)/6_droute.odb: $(BUILD)/6_droute.stamp $(BUILD)/6_groute.odb
	openroad -exit -no_init -threads 8 -log $(BUILD)/6_droute.log flow/droute.tcl

# ----------------------------------------------------------------------
# Hold repair on the routed block
# ----------------------------------------------------------------------

ECO_INPUTS := flow/eco_extract.tcl flow/eco.tcl flow/clock_guides.tcl flow/off_macros.tcl $(ASAP7)/rcx_patterns.rules \
              $(PLATFORM_INPUTS) $(FUNC_INPUTS) env:THREADS env:ROUTE_THREADS

eco: $(BUILD)/6_eco.odb

$(BUILD)/6_eco.stamp: $(BUILD)/6_droute.stamp FORCE
	+@scripts/stamp.sh $@ $< $(ECO_INPUTS)

$(BUILD)/6_eco.odb: $(BUILD)/6_eco.stamp $(BUILD)/6_droute.odb
	$(OPENROAD) -log $(BUILD)/6_eco_extract.log flow/eco_extract.tcl
	openroad -exit -no_init -threads 8 -log $(BUILD)/6_eco.log flow/eco.tcl

# ----------------------------------------------------------------------
# Final database
# ----------------------------------------------------------------------

FINAL_INPUTS := flow/final.tcl $(ASAP7)/rcx_patterns.rules \
                $(PLATFORM_INPUTS) $(FUNC_INPUTS) env:THREADS

final: $(BUILD)/6_final.odb

$(BUILD)/6_final.stamp: $(BUILD)/6_eco.stamp FORCE
	+@scripts/stamp.sh $@ $< $(FINAL_INPUTS)

$(BUILD)/6_final.odb: $(BUILD)/6_final.stamp $(BUILD)/6_eco.odb
	$(OPENROAD) -log $(BUILD)/6_final.log flow/final.tcl

# ----------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------

GDS_INPUTS := scripts/gds.sh $(ASAP7)/KLayout/asap7.lyt \
              $(FLOW_HOME)/util/generate_klayout_tech.py $(FLOW_HOME)/util/def2stream.py \
              env:FLOW_HOME env:PYTHON_EXE

gds: $(BUILD)/6_final.gds

$(BUILD)/6_gds.stamp: $(BUILD)/6_final.stamp FORCE
	+@scripts/stamp.sh $@ $< $(GDS_INPUTS)

$(BUILD)/6_final.gds: $(BUILD)/6_gds.stamp $(BUILD)/6_final.odb
	scripts/gds.sh > $(BUILD)/6_gds.log 2>&1 || { tail -20 $(BUILD)/6_gds.log; exit 1; }

# ----------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------

VIEWS := build/views

# The views of the latest release, 1.2, from its database
.PHONY: views
views: $(SPARES_DIR)/6_final.gds
	BUILD=$(SPARES_DIR) VIEWS=$(VIEWS) scripts/views.sh

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

# Constraints and taps before routing, on the netlist
early: $(BUILD)/1_synth.v
	signoff run signoff/tcon_pixel.toml --early $(BUILD)/1_synth.v --out build/signoff_early_synth

slvt: $(BUILD)/4_place.odb
	SLVT_INPUT=$< $(OPENROAD) -log $(BUILD)/4_place_slvt.log scripts/slvt_share.tcl

timing: $(BUILD)/4_place.odb
	TIMING_DB=$< TIMING_SDC=$(SDC_FUNC) $(OPENROAD) -log $(BUILD)/4_place_func.log scripts/report_timing.tcl
	TIMING_DB=$< TIMING_SDC=$(SDC_SHIFT) $(OPENROAD) -log $(BUILD)/4_place_shift.log scripts/report_timing.tcl

clean:
	rm -rf $(BUILD) $(TRIAL)

# SRAM setup and hold times at FF carry the 10% derate of the typical
# SRAM views in both modes; the probe runs the check on copies of the
# constraints without the -cell_check lines and must see it fail.
.PHONY: sram-check-time sram-check-time-probe
sram-check-time: $(BUILD)/4_place.odb
	status=0; for mode in func shift; do \
	    SRAM_CHECK_DB=$< SRAM_CHECK_MODE=$$mode $(OPENROAD) -log $(BUILD)/4_place_sram_$$mode.log \
	        scripts/sram_check_time.tcl || status=1; \
	done; exit $$status

sram-check-time-probe: $(BUILD)/4_place.odb
	mkdir -p build/sram_probe
	for mode in func shift; do grep -v -- '-cell_check' constraints/$$mode.sdc > build/sram_probe/$$mode.sdc; done
	status=0; for mode in func shift; do \
	    SRAM_CHECK_DB=$< SRAM_CHECK_MODE=$$mode SRAM_CHECK_SDC=build/sram_probe \
	        $(OPENROAD) -log build/sram_probe/$$mode.log scripts/sram_check_time.tcl > build/sram_probe/$$mode.out 2>&1; \
	    result=$$?; grep "^SRAM" build/sram_probe/$$mode.out; \
	    if [ $$result -eq 0 ] || ! grep -q "^SRAM FAIL $$mode: .* library hold time" build/sram_probe/$$mode.out; then \
	        echo "sram-check-time-probe: FAIL, the check did not fail in $$mode without -cell_check"; status=1; \
	    fi; \
	done; \
	[ $$status -eq 0 ] && echo "sram-check-time-probe: PASS, the check fails in both modes without -cell_check"; \
	exit $$status

# SRAM clock advance over the launch registers (integration notes 4.3)
.PHONY: sram-advance
sram-advance: $(BUILD)/6_final.odb
	BUILD=$(BUILD) $(OPENROAD) -log $(BUILD)/7_sram_advance.log scripts/sram_advance.tcl | grep '^ADVANCE'

# Floorplan, pin, macro, keep-out, layer and scan targets on the placed design
check-floorplan: $(BUILD)/4_place.odb
	$(OPENROAD) -log $(BUILD)/4_place_check.log scripts/check_floorplan.tcl

# ----------------------------------------------------------------------
# Tests
# ----------------------------------------------------------------------

test-model:
	python3 -m unittest discover -s tests -p 'test_*.py'

test-lane:
	tests/run_od_lane.sh

four-state:
	scripts/four_state.sh

# The scan's inversion-mode load condition, proved equivalent to the
# mutant that the bench cannot reach
formal-scan:
	tests/formal/run_scan_inv_mode.sh

# The bench, its mutants and coverage, on the sources alone
function:
	signoff run signoff/tcon_pixel.toml --only lock,design,bench,mutants,coverage --out build/signoff_function

test: test-model test-lane four-state formal-scan

# ----------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------

# The function checks and the flow to placement run side by side.
ci:
	$(MAKE) test eco-test
	$(MAKE) -j3 function eco-function spares-function ci-flow

.PHONY: ci-flow
ci-flow: place check-floorplan sram-check-time sram-check-time-probe
	signoff run signoff/tcon_pixel.toml --early $(BUILD)/4_place.odb --out build/signoff_early_place

# ----------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------

.PHONY: power-sources four-state-netlist clock-report slvt-final own-checks signoff

# Bump feed points for the drop analysis (generated, committed)
power-sources: $(BUILD)/3_pdn.odb
	$(OPENROAD) -log $(BUILD)/3_pdn_sources.log scripts/power_sources.tcl

four-state-netlist: $(BUILD)/6_final.odb
	NETLIST_DB=$< NETLIST_OUT=build/four_state/final.v $(OPENROAD) -log build/four_state/netlist.log scripts/write_netlist.tcl
	scripts/four_state.sh build/four_state/final.v

clock-report: $(BUILD)/6_final.odb
	status=0; \
	for mode in func shift; do for corner in SS TT FF; do \
	    CLOCK_MODE=$$mode CLOCK_CORNER=$$corner $(OPENROAD) -log $(BUILD)/7_clock_$${mode}_$$corner.log scripts/clock_report.tcl || status=1; \
	done; done; \
	exit $$status

slvt-final: $(BUILD)/6_final.odb
	SLVT_INPUT=$< $(OPENROAD) -log $(BUILD)/6_final_slvt.log scripts/slvt_share.tcl

own-checks: four-state-netlist clock-report slvt-final check-floorplan scan-flush bank-latency \
            sram-check-time sram-check-time-probe

# Release 1.0 from the committed files to GDS, release 1.1 as an ECO on
# its database and release 1.2 as an ECO on that, each signed off by the
# sign-off command and the project's own checks, then the hand-off views
# of release 1.2 with their checks. Each release's sign-off runs while the
# next is built. A failing check does not hold back the others.
signoff: gds
	status=0; \
	$(MAKE) -j3 -k signoff-base signoff-eco signoff-spares || status=1; \
	$(MAKE) -j3 -k own-checks eco-own-checks spares-own-checks || status=1; \
	$(MAKE) views || status=1; \
	exit $$status

# Release 1.0 and 1.1 alone, each with its own checks
.PHONY: signoff-1.0 signoff-1.1
signoff-1.0: gds
	status=0; \
	$(MAKE) -k signoff-base || status=1; \
	$(MAKE) -k own-checks || status=1; \
	exit $$status

signoff-1.1: gds
	status=0; \
	$(MAKE) -j2 -k signoff-base signoff-eco || status=1; \
	$(MAKE) -j2 -k own-checks eco-own-checks || status=1; \
	exit $$status

signoff-base: gds
	signoff run signoff/tcon_pixel.toml -j 6 --out build/signoff/tcon_pixel

signoff-eco: eco-final
	signoff run signoff/tcon_pixel_$(ECO_NAME).toml -j 6 --out build/signoff/tcon_pixel-$(ECO_NAME)

signoff-spares: spares-final
	signoff run signoff/tcon_pixel_spares.toml -j 6 --out build/signoff/tcon_pixel-spares

# ----------------------------------------------------------------------
# Netlist simulation
# ----------------------------------------------------------------------

# Scan shift through every chain, and the scan read latency of every ring
# bank with SDF delays, each on the netlist written from NETSIM_DB.
NETSIM_DB ?= $(BUILD)/6_final.odb

.PHONY: scan-flush bank-latency

scan-flush: $(NETSIM_DB)
	scripts/scan_flush.sh $(NETSIM_DB)

bank-latency: $(NETSIM_DB)
	SDF_CORNER=SS scripts/bank_latency.sh $(NETSIM_DB) build/netsim/latency_SS
	SDF_CORNER=FF scripts/bank_latency.sh $(NETSIM_DB) build/netsim/latency_FF

# ----------------------------------------------------------------------
# Pictures for the run records
# ----------------------------------------------------------------------

.PHONY: pictures
pictures: $(BUILD)/4_place.odb $(BUILD)/6_final.odb
	PICTURE_DB=$(BUILD)/4_place.odb PICTURE_SCALE=3 PICTURE_OUT=runs/tcon_pixel_place.png \
	    $(OPENROAD) -log $(BUILD)/picture_place.log flow/unit_picture.tcl
	PICTURE_DB=$(BUILD)/6_final.odb PICTURE_RESOLUTION=0.4 PICTURE_OUT=runs/tcon_pixel_route.png \
	    $(OPENROAD) -log $(BUILD)/picture_route.log flow/picture.tcl

.PHONY: eco-picture
eco-picture: $(ECO_DIR)/6_final.odb
	PICTURE_DB=$< PICTURE_RESOLUTION=0.4 PICTURE_OUT=runs/tcon_pixel_1_1_route.png \
	    $(OPENROAD) -log $(ECO_DIR)/picture_route.log flow/picture.tcl

# ----------------------------------------------------------------------
# ECO pol_inv: sources
# ----------------------------------------------------------------------

# The release 1.0 sources stay as they are. The ECO's RTL and test
# changes are patches, applied to a copy of the sources under build.

.PHONY: eco-src eco-function

eco-src: $(ECO_SRC)/applied

$(ECO_DIR)/src.stamp: FORCE
	+@mkdir -p $(ECO_DIR) && scripts/stamp.sh $@ $(ECO_PATCHES) $(ECO_COPIED)

$(ECO_SRC)/applied: $(ECO_DIR)/src.stamp
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp --parents $(ECO_COPIED) $(ECO_SRC)
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	touch $@

# The patched model's tests, the scan inversion-mode mutant's proof on the
# patched scan control, and the release 1.0 bench on the patched RTL
.PHONY: eco-test
eco-test: eco-src
	python3 -m unittest discover -s $(ECO_SRC)/tests -p 'test_*.py'
	FORMAL_BUILD=$(CURDIR)/$(ECO_DIR)/formal $(ECO_SRC)/tests/formal/run_scan_inv_mode.sh
	scripts/eco_bench_compat.sh

# The ECO's bench, mutants and coverage, on the patched sources
eco-function: eco-src
	signoff run signoff/tcon_pixel_$(ECO_NAME).toml --only lock,design,bench,mutants,coverage \
	    --out build/signoff_$(ECO_NAME)_function

# ----------------------------------------------------------------------
# ECO pol_inv: functional patch on the release database
# ----------------------------------------------------------------------

# The ECO never runs a stage of the base flow again. Its RTL is
# synthesized by the frozen synthesis script, the differing registers'
# cones are copied into a copy of the release database, and only the
# nets whose pins changed are routed again.

eco-synth: $(ECO_DIR)/1_synth.v

$(ECO_DIR)/1_synth.stamp: $(ECO_DIR)/src.stamp FORCE
	+@scripts/stamp.sh $@ $< $(SYNTH_INPUTS)

$(ECO_DIR)/1_synth.v: $(ECO_DIR)/1_synth.stamp $(ECO_SRC)/applied
	cd $(ECO_SRC) && SYNTH_NETLIST=$(abspath $@) $(YOSYS) -l $(abspath $(ECO_DIR))/1_synth.log -c $(CURDIR)/flow/synth.tcl

eco-patch: $(ECO_DIR)/patch/patch.tcl

$(ECO_DIR)/patch.stamp: $(ECO_DIR)/1_synth.stamp $(BUILD)/1_synth.stamp FORCE
	+@scripts/stamp.sh $@ $(filter-out FORCE,$^) eco/functional_patch.py env:FLOW_HOME

$(ECO_DIR)/patch/patch.tcl: $(ECO_DIR)/patch.stamp $(ECO_DIR)/1_synth.v $(BUILD)/1_synth.v
	python3 eco/functional_patch.py $(BUILD)/1_synth.v $(ECO_DIR)/1_synth.v $(ECO_DIR)/patch $(ECO_NAME) \
	    | tee $(ECO_DIR)/patch.log

eco-place: $(ECO_DIR)/2_patched.odb

$(ECO_DIR)/2_patched.stamp: $(ECO_DIR)/patch.stamp $(BUILD)/6_final.stamp FORCE
	+@scripts/stamp.sh $@ $(filter-out FORCE,$^) eco/apply_patch.tcl eco/legalize.tcl $(PLATFORM_INPUTS)

$(ECO_DIR)/2_patched.odb: $(ECO_DIR)/2_patched.stamp $(ECO_DIR)/patch/patch.tcl $(BUILD)/6_final.odb
	ECO_START=$(BUILD)/6_final.odb ECO_PATCH=$(ECO_DIR)/patch/patch.tcl ECO_OUT=$@ ECO_PREFIX=$(ECO_NAME) \
	    $(OPENROAD) -log $(ECO_DIR)/2_patched.log eco/apply_patch.tcl

eco-route: $(ECO_DIR)/3_routed.odb

ECO_ROUTE_INPUTS := eco/route_held.sh eco/route_held.tcl eco/route_held_drc.tcl eco/route_held_check.tcl eco/held_def.py \
                    $(PLATFORM_INPUTS) env:ECO_THREADS

$(ECO_DIR)/3_routed.stamp: $(ECO_DIR)/2_patched.stamp FORCE
	+@scripts/stamp.sh $@ $< $(ECO_ROUTE_INPUTS)

$(ECO_DIR)/3_routed.odb: $(ECO_DIR)/3_routed.stamp $(ECO_DIR)/2_patched.odb
	eco/route_held.sh $(ECO_DIR)/2_patched.odb $(ECO_DIR)/2_patched.nets $@ $(ECO_THREADS) $(ECO_DIR)/2_patched.cells

# Repair on extracted parasitics and a route of what it changed, until a
# repair changes nothing
eco-repair: $(ECO_DIR)/6_eco.odb

$(ECO_DIR)/6_eco.stamp: $(ECO_DIR)/3_routed.stamp FORCE
	+@scripts/stamp.sh $@ $< eco/close_timing.sh eco/extract.tcl eco/repair.tcl eco/legalize.tcl \
	    $(ASAP7)/rcx_patterns.rules $(FUNC_INPUTS) $(ECO_ROUTE_INPUTS)

$(ECO_DIR)/6_eco.odb: $(ECO_DIR)/6_eco.stamp $(ECO_DIR)/3_routed.odb
	eco/close_timing.sh $(ECO_DIR)/3_routed.odb $(ECO_DIR)/3_routed_routed.nets $@ $(ECO_THREADS) $(ECO_NAME)

# Final database, views for sign-off and GDS, with the base flow's own
# final and GDS scripts
eco-final: $(ECO_DIR)/6_final.gds

$(ECO_DIR)/6_final.stamp: $(ECO_DIR)/6_eco.stamp FORCE
	+@scripts/stamp.sh $@ $< $(FINAL_INPUTS) $(GDS_INPUTS)

$(ECO_DIR)/6_final.odb: $(ECO_DIR)/6_final.stamp $(ECO_DIR)/6_eco.odb
	BUILD=$(ECO_DIR) $(OPENROAD) -log $(ECO_DIR)/6_final.log flow/final.tcl

$(ECO_DIR)/6_final.gds: $(ECO_DIR)/6_final.odb
	BUILD=$(ECO_DIR) scripts/gds.sh > $(ECO_DIR)/6_gds.log 2>&1 || { tail -20 $(ECO_DIR)/6_gds.log; exit 1; }

.PHONY: eco-synth eco-patch eco-place eco-route eco-repair eco-final

# ----------------------------------------------------------------------
# ECO pol_inv: checks
# ----------------------------------------------------------------------

.PHONY: eco-own-checks eco-four-state eco-clock-report eco-slvt eco-check-floorplan eco-scan-flush eco-bank-latency \
        signoff-base signoff-eco

eco-four-state: $(ECO_DIR)/6_final.odb
	mkdir -p $(ECO_DIR)/four_state
	NETLIST_DB=$< NETLIST_OUT=$(ECO_DIR)/four_state/final.v $(OPENROAD) -log $(ECO_DIR)/four_state/netlist.log scripts/write_netlist.tcl
	scripts/four_state.sh $(ECO_DIR)/four_state/final.v

eco-clock-report: $(ECO_DIR)/6_final.odb
	status=0; \
	for mode in func shift; do for corner in SS TT FF; do \
	    BUILD=$(ECO_DIR) CLOCK_MODE=$$mode CLOCK_CORNER=$$corner $(OPENROAD) -log $(ECO_DIR)/7_clock_$${mode}_$$corner.log \
	        scripts/clock_report.tcl || status=1; \
	done; done; \
	exit $$status

eco-slvt: $(ECO_DIR)/6_final.odb
	SLVT_INPUT=$< $(OPENROAD) -log $(ECO_DIR)/6_final_slvt.log scripts/slvt_share.tcl

# The placed-design checks, on the ECO's final database against the
# release floorplan
eco-check-floorplan: $(ECO_DIR)/6_final.odb
	CHECK_PLACED_DB=$< CHECK_FLOORPLAN_DB=$(BUILD)/2_floorplan.odb \
	    $(OPENROAD) -log $(ECO_DIR)/6_final_check.log scripts/check_floorplan.tcl

eco-scan-flush: $(ECO_DIR)/6_final.odb
	SCAN_ADDED=$(ECO_DIR)/2_patched.registers scripts/scan_flush.sh $< $(ECO_DIR)/netsim/flush

eco-bank-latency: $(ECO_DIR)/6_final.odb
	SDF_CORNER=SS scripts/bank_latency.sh $< $(ECO_DIR)/netsim/latency_SS
	SDF_CORNER=FF scripts/bank_latency.sh $< $(ECO_DIR)/netsim/latency_FF

eco-own-checks: eco-four-state eco-clock-report eco-slvt eco-check-floorplan eco-scan-flush eco-bank-latency

# ----------------------------------------------------------------------
# Release 1.2: spare cells on the release 1.1 database
# ----------------------------------------------------------------------

# No stage of the base flow or of the 1.1 ECO runs again. The spares and
# their tie cells go on free sites of a copy of the release 1.1 database,
# and only the tie nets, with the held nets over new cells, are routed.

.PHONY: spares-function spares-place spares-route spares-final

# The bench, mutants and coverage under the release 1.2 configuration
spares-function: eco-src
	signoff run signoff/tcon_pixel_spares.toml --only lock,design,bench,mutants,coverage \
	    --out build/signoff_spares_function

spares-place: $(SPARES_DIR)/2_placed.odb

$(SPARES_DIR)/2_placed.stamp: $(ECO_DIR)/6_final.stamp FORCE
	+@mkdir -p $(SPARES_DIR) && scripts/stamp.sh $@ $< eco/place_spares.tcl $(PLATFORM_INPUTS) $(FUNC_INPUTS)

$(SPARES_DIR)/2_placed.odb: $(SPARES_DIR)/2_placed.stamp $(ECO_DIR)/6_final.odb
	SPARES_START=$(ECO_DIR)/6_final.odb SPARES_SPEF=$(ECO_DIR)/6_final.spef SPARES_OUT=$@ \
	    $(OPENROAD) -log $(SPARES_DIR)/2_placed.log eco/place_spares.tcl

spares-route: $(SPARES_DIR)/6_eco.odb

$(SPARES_DIR)/6_eco.stamp: $(SPARES_DIR)/2_placed.stamp FORCE
	+@scripts/stamp.sh $@ $< $(ECO_ROUTE_INPUTS)

$(SPARES_DIR)/6_eco.odb: $(SPARES_DIR)/6_eco.stamp $(SPARES_DIR)/2_placed.odb
	eco/route_held.sh $(SPARES_DIR)/2_placed.odb $(SPARES_DIR)/2_placed.nets $(SPARES_DIR)/3_routed.odb \
	    $(ECO_THREADS) $(SPARES_DIR)/2_placed.cells
	cp $(SPARES_DIR)/3_routed.odb $@

spares-final: $(SPARES_DIR)/6_final.gds

$(SPARES_DIR)/6_final.stamp: $(SPARES_DIR)/6_eco.stamp FORCE
	+@scripts/stamp.sh $@ $< $(FINAL_INPUTS) $(GDS_INPUTS)

$(SPARES_DIR)/6_final.odb: $(SPARES_DIR)/6_final.stamp $(SPARES_DIR)/6_eco.odb
	BUILD=$(SPARES_DIR) $(OPENROAD) -log $(SPARES_DIR)/6_final.log flow/final.tcl

$(SPARES_DIR)/6_final.gds: $(SPARES_DIR)/6_final.odb
	BUILD=$(SPARES_DIR) scripts/gds.sh > $(SPARES_DIR)/6_gds.log 2>&1 || { tail -20 $(SPARES_DIR)/6_gds.log; exit 1; }

.PHONY: spares-picture
spares-picture: $(SPARES_DIR)/6_final.odb
	PICTURE_DB=$< PICTURE_RESOLUTION=0.4 PICTURE_OUT=runs/tcon_pixel_1_2_route.png PICTURE_SPARES=1 \
	    $(OPENROAD) -log $(SPARES_DIR)/picture_route.log flow/picture.tcl

# ----------------------------------------------------------------------
# Release 1.2: checks
# ----------------------------------------------------------------------

.PHONY: spares-own-checks spares-four-state spares-clock-report spares-slvt spares-check-floorplan \
        spares-scan-flush spares-bank-latency spares-distance spares-distance-probe spares-table

spares-four-state: $(SPARES_DIR)/6_final.odb
	mkdir -p $(SPARES_DIR)/four_state
	NETLIST_DB=$< NETLIST_OUT=$(SPARES_DIR)/four_state/final.v $(OPENROAD) -log $(SPARES_DIR)/four_state/netlist.log \
	    scripts/write_netlist.tcl
	scripts/four_state.sh $(SPARES_DIR)/four_state/final.v

spares-clock-report: $(SPARES_DIR)/6_final.odb
	status=0; \
	for mode in func shift; do for corner in SS TT FF; do \
	    BUILD=$(SPARES_DIR) CLOCK_MODE=$$mode CLOCK_CORNER=$$corner $(OPENROAD) \
	        -log $(SPARES_DIR)/7_clock_$${mode}_$$corner.log scripts/clock_report.tcl || status=1; \
	done; done; \
	exit $$status

spares-slvt: $(SPARES_DIR)/6_final.odb
	SLVT_INPUT=$< $(OPENROAD) -log $(SPARES_DIR)/6_final_slvt.log scripts/slvt_share.tcl

spares-check-floorplan: $(SPARES_DIR)/6_final.odb
	CHECK_PLACED_DB=$< CHECK_FLOORPLAN_DB=$(BUILD)/2_floorplan.odb \
	    $(OPENROAD) -log $(SPARES_DIR)/6_final_check.log scripts/check_floorplan.tcl

# The chains are those of release 1.1, with its added registers.
spares-scan-flush: $(SPARES_DIR)/6_final.odb
	SCAN_ADDED=$(ECO_DIR)/2_patched.registers scripts/scan_flush.sh $< $(SPARES_DIR)/netsim/flush

spares-bank-latency: $(SPARES_DIR)/6_final.odb
	SDF_CORNER=SS scripts/bank_latency.sh $< $(SPARES_DIR)/netsim/latency_SS
	SDF_CORNER=FF scripts/bank_latency.sh $< $(SPARES_DIR)/netsim/latency_FF

spares-distance: $(SPARES_DIR)/6_final.odb
	SPARE_DB=$< $(OPENROAD) -log $(SPARES_DIR)/6_final_distance.log scripts/spare_distance.tcl

# The distance check must fail on a copy without the group that covers
# the most logic.
spares-distance-probe: $(SPARES_DIR)/6_final.odb
	SPARE_DB=$< SPARE_GROUP=g10 SPARE_OUT=$(SPARES_DIR)/probe_without_g10.odb \
	    $(OPENROAD) -log $(SPARES_DIR)/probe_drop.log scripts/spare_drop_group.tcl
	SPARE_DB=$(SPARES_DIR)/probe_without_g10.odb $(OPENROAD) -log $(SPARES_DIR)/probe_distance.log \
	    scripts/spare_distance.tcl > $(SPARES_DIR)/probe_distance.out 2>&1; \
	status=$$?; \
	grep "^spare_distance:" $(SPARES_DIR)/probe_distance.out; \
	if [ $$status -eq 0 ] || ! grep -q "^spare_distance: FAIL [0-9]* cells over" $(SPARES_DIR)/probe_distance.out; then \
	    echo "spares-distance-probe: FAIL, the check did not fail on the distance without g10"; exit 1; \
	fi; \
	echo "spares-distance-probe: PASS, the check fails without g10"

# Table of the spares (generated, committed)
spares-table: $(SPARES_DIR)/6_final.odb
	SPARE_DB=$< SPARE_TABLE=doc/spare_table.rst $(OPENROAD) -log $(SPARES_DIR)/spare_table.log scripts/spare_table.tcl

spares-own-checks: spares-four-state spares-clock-report spares-slvt spares-check-floorplan spares-scan-flush \
                   spares-bank-latency spares-distance spares-distance-probe
