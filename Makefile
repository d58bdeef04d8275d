# Kuopio-NR build

BUILD ?= build/flow
RTL ?= $(shell python3 -c 'import json; print(" ".join(f for f in json.load(open("design.json"))["files"] if not f.startswith("sim/")))' 2>/dev/null)
ifeq ($(strip $(RTL)),)
RTL := $(wildcard rtl/*.sv)
endif
IMAGE ?= runs/kuopio_nr_placed.png
CONFIG ?= signoff/kuopio_nr.toml

SHELL := /bin/bash
STAMP := python3 flow/stamp.py
OPENROAD := openroad -no_init -exit
COMMON := flow/settings.tcl flow/platform.tcl flow/stamp.py
SDC := constraints/kuopio_nr.sdc

export STAGE_DIR := $(BUILD)
export TMPDIR := /tmp

.PHONY: flow synth floorplan taps pdn scan place repair clone detail leaves stitch cts grt route extract clock_slew eco finish gds handoff report image image-routed check-floorplan check-feed-points early check-handoff prove-mutants signoff ci

flow: report image check-floorplan

synth:
	$(STAMP) synth --inputs $(RTL) $(COMMON) flow/synth.tcl --outputs $(BUILD)/1_synth.v \
	  --log $(BUILD)/synth.log -- env RTL_FILES="$(RTL)" yosys -c flow/synth.tcl

floorplan: synth
	$(STAMP) floorplan --inputs $(BUILD)/1_synth.v $(COMMON) flow/floorplan.tcl flow/pins.tcl \
	  --outputs $(BUILD)/2_floorplan.odb --log $(BUILD)/floorplan.log -- $(OPENROAD) flow/floorplan.tcl

taps: floorplan
	$(STAMP) taps --inputs $(BUILD)/2_floorplan.odb $(COMMON) flow/taps.tcl \
	  --outputs $(BUILD)/3_taps.odb --log $(BUILD)/taps.log -- $(OPENROAD) flow/taps.tcl

pdn: taps
	$(STAMP) pdn --inputs $(BUILD)/3_taps.odb $(COMMON) flow/pdn.tcl \
	  --outputs $(BUILD)/4_pdn.odb --log $(BUILD)/pdn.log -- $(OPENROAD) flow/pdn.tcl

scan: pdn
	$(STAMP) scan --inputs $(BUILD)/4_pdn.odb $(COMMON) flow/scan_swap.py \
	  --outputs $(BUILD)/5_scan.odb --log $(BUILD)/scan.log -- openroad -no_init -python -exit flow/scan_swap.py

place: scan
	$(STAMP) place --inputs $(BUILD)/5_scan.odb $(COMMON) $(SDC) flow/place.tcl flow/checks.tcl \
	  --outputs $(BUILD)/6_global.odb --log $(BUILD)/place.log -- $(OPENROAD) flow/place.tcl

repair: place
	$(STAMP) repair --inputs $(BUILD)/6_global.odb $(COMMON) $(SDC) flow/repair.tcl flow/scan_tree.tcl \
	  --outputs $(BUILD)/7_repair.odb --log $(BUILD)/repair.log -- $(OPENROAD) flow/repair.tcl

clone: repair
	$(STAMP) clone --inputs $(BUILD)/7_repair.odb $(COMMON) $(SDC) flow/clone.tcl flow/checks.tcl \
	  --outputs $(BUILD)/7_clone.odb --log $(BUILD)/clone.log -- $(OPENROAD) flow/clone.tcl

detail: clone
	$(STAMP) detail --inputs $(BUILD)/7_clone.odb $(COMMON) flow/detail.tcl \
	  --outputs $(BUILD)/8_placed.odb $(BUILD)/8_placed.def --log $(BUILD)/detail.log -- $(OPENROAD) flow/detail.tcl

leaves: detail
	$(STAMP) leaves --inputs $(BUILD)/8_placed.odb $(COMMON) flow/corners.tcl flow/pins.tcl flow/clocks.tcl flow/leaves.tcl \
	  --outputs $(BUILD)/9_leaves.odb --log $(BUILD)/leaves.log -- $(OPENROAD) flow/leaves.tcl

stitch: leaves
	$(STAMP) stitch --inputs $(BUILD)/9_leaves.odb $(COMMON) flow/scan_stitch.py \
	  --outputs $(BUILD)/9_stitched.odb $(BUILD)/scan_chains.json --log $(BUILD)/stitch.log -- \
	  openroad -no_init -python -exit flow/scan_stitch.py 9_leaves.odb 9_stitched.odb

cts: stitch
	$(STAMP) cts --inputs $(BUILD)/9_stitched.odb $(COMMON) $(SDC) flow/corners.tcl flow/clocks.tcl flow/cts.tcl \
	  --outputs $(BUILD)/10_cts.odb --log $(BUILD)/cts.log -- $(OPENROAD) flow/cts.tcl

grt: cts
	$(STAMP) grt --inputs $(BUILD)/10_cts.odb $(COMMON) $(SDC) flow/corners.tcl flow/grt.tcl \
	  --outputs $(BUILD)/11_grt.odb --log $(BUILD)/grt.log -- $(OPENROAD) flow/grt.tcl

route: grt
	$(STAMP) route --inputs $(BUILD)/11_grt.odb $(COMMON) flow/route.tcl \
	  --outputs $(BUILD)/11_route.odb --log $(BUILD)/route.log -- $(OPENROAD) flow/route.tcl

extract: route
	$(STAMP) extract --inputs $(BUILD)/11_route.odb $(COMMON) flow/corners.tcl flow/extract.tcl \
	  --outputs $(BUILD)/11_route.spef --log $(BUILD)/extract.log -- $(OPENROAD) flow/extract.tcl

clock_slew: extract
	$(STAMP) clock_slew --inputs $(BUILD)/11_route.odb $(BUILD)/11_route.spef $(COMMON) $(SDC) flow/corners.tcl \
	  flow/clock_slew.tcl --outputs $(BUILD)/11_clock.odb $(BUILD)/11_clock.spef --log $(BUILD)/clock_slew.log -- \
	  $(OPENROAD) flow/clock_slew.tcl

eco: clock_slew
	$(STAMP) eco --inputs $(BUILD)/11_clock.odb $(BUILD)/11_clock.spef $(COMMON) $(SDC) flow/corners.tcl flow/eco.tcl \
	  --outputs $(BUILD)/12_eco.odb --log $(BUILD)/eco.log -- $(OPENROAD) flow/eco.tcl

finish: eco
	$(STAMP) finish --inputs $(BUILD)/12_eco.odb $(COMMON) $(SDC) flow/corners.tcl flow/finish.tcl \
	  --outputs $(BUILD)/final.odb $(BUILD)/final.def $(BUILD)/final.v --log $(BUILD)/finish.log -- $(OPENROAD) flow/finish.tcl

gds: finish
	$(STAMP) gds --inputs $(BUILD)/final.def flow/gds.py --outputs $(BUILD)/final.gds --log $(BUILD)/gds.log -- \
	  klayout -zz -r flow/gds.py -rd def_file=$(BUILD)/final.def -rd gds_file=$(BUILD)/final.gds -rd work_dir=$(BUILD)/klayout

HANDOFF_VIEWS := layout func shift SS FF

handoff: gds
	@for view in $(HANDOFF_VIEWS); do \
	  $(STAMP) handoff_$$view --inputs $(BUILD)/final.odb $(BUILD)/final.spef $(COMMON) $(SDC) flow/corners.tcl flow/handoff.tcl \
	    --outputs $(BUILD)/handoff_records/$$view.txt --log $(BUILD)/handoff_$$view.log -- \
	    env VIEW=$$view $(OPENROAD) flow/handoff.tcl || exit 1; \
	done
	VIEW=manifest $(OPENROAD) flow/handoff.tcl

check-handoff: handoff
	@failed=0; \
	python3 scripts/check_handoff_layout.py $(BUILD)/handoff || failed=$$((failed + 1)); \
	for corner in SS FF; do \
	  CORNER=$$corner ODB=$(BUILD)/final.odb HANDOFF=$(BUILD)/handoff openroad -no_init -exit scripts/check_handoff_timing.tcl \
	    || failed=$$((failed + 1)); \
	done; \
	HANDOFF=$(BUILD)/handoff WORK=$(BUILD)/pin_access openroad -no_init -exit scripts/check_pin_access.tcl \
	  || failed=$$((failed + 1)); \
	echo "check-handoff: $$failed of 4 checks failed"; \
	[ $$failed -eq 0 ]

REPORTS := $(foreach mode,func shift,$(foreach corner,SS FF,$(BUILD)/reports/timing_$(corner)_$(mode).txt))

report: detail
	@mkdir -p $(BUILD)/reports
	@for mode in func shift; do for corner in SS FF; do \
	  $(STAMP) report_$${corner}_$${mode} --inputs $(BUILD)/8_placed.odb $(COMMON) $(SDC) flow/report.tcl \
	    --log $(BUILD)/reports/timing_$${corner}_$${mode}.txt -- env CORNER=$$corner MODE=$$mode $(OPENROAD) flow/report.tcl \
	    || exit 1; \
	done; done
	@grep -h "^timing" $(REPORTS)

image: detail
	$(STAMP) image --inputs $(BUILD)/8_placed.def flow/image.py --outputs $(IMAGE) --log $(BUILD)/image.log -- \
	  klayout -zz -r flow/image.py -rd def_file=$(BUILD)/8_placed.def -rd png_file=$(IMAGE) -rd width=1600

image-routed: finish
	$(STAMP) image_routed --inputs $(BUILD)/final.def flow/image.py --outputs runs/kuopio_nr_routed.png \
	  --log $(BUILD)/image_routed.log -- klayout -zz -r flow/image.py -rd def_file=$(BUILD)/final.def \
	  -rd png_file=runs/kuopio_nr_routed.png -rd width=1600 -rd routed=1

check-floorplan: stitch
	ODB=$(BUILD)/8_placed.odb STITCHED_ODB=$(BUILD)/9_stitched.odb CHAINS=$(BUILD)/scan_chains.json \
	  openroad -no_init -python -exit scripts/check_floorplan.py

check-feed-points: pdn
	python3 scripts/feed_points.py $(BUILD)/4_pdn.odb $(BUILD)/feed_points.toml
	tail -n +2 $(BUILD)/feed_points.toml | diff -q - <(tail -n +2 signoff/kuopio_nr.feed_points.toml)

early: detail
	signoff run $(CONFIG) --early $(BUILD)/8_placed.odb

# Run the whole sign-off and the project's own scripts on the final design; every one runs, and
# the target fails if any of them failed. The sign-off runs in the background beside the scripts,
# and its log is printed at the end.
SIGNOFF_FLAGS ?=

signoff: handoff
	@failed=0; start=$$(date +%s); \
	signoff run $(CONFIG) $(SIGNOFF_FLAGS) > $(BUILD)/signoff_run.log 2>&1 & run=$$!; \
	$(MAKE) --no-print-directory check-feed-points || failed=$$((failed + 1)); \
	ODB=$(BUILD)/final.odb START_ODB=$(BUILD)/2_floorplan.odb CHAINS=$(BUILD)/scan_chains.json openroad -no_init -python -exit scripts/check_floorplan.py || failed=$$((failed + 1)); \
	ODB=$(BUILD)/final.odb openroad -no_init -python -exit scripts/check_clones.py || failed=$$((failed + 1)); \
	ODB=$(BUILD)/final.odb SPEF=$(BUILD)/handoff/kuopio_nr.spef openroad -no_init -exit scripts/stage_slack.tcl || failed=$$((failed + 1)); \
	scripts/threshold_latency || failed=$$((failed + 1)); \
	NETLIST=$(BUILD)/final.v CHAINS=$(BUILD)/scan_chains.json scripts/xcheck || failed=$$((failed + 1)); \
	NETLIST=$(BUILD)/final.v CHAINS=$(BUILD)/scan_chains.json scripts/scan_shift || failed=$$((failed + 1)); \
	$(MAKE) --no-print-directory check-handoff || failed=$$((failed + 1)); \
	wait $$run || failed=$$((failed + 1)); \
	tail -n 60 $(BUILD)/signoff_run.log; \
	echo "make signoff: $$failed of 9 steps failed in $$(( ($$(date +%s) - start) / 60 )) minutes"; \
	[ $$failed -eq 0 ]

# Prove the surviving mutants equivalent where a proof exists, about eight minutes
prove-mutants:
	bash tests/mutants/run build/mutant-proofs

ci:
	bash .ci/run
