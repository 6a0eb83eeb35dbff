# Moire-CQE build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

PLATFORM := $(FLOW_HOME)/platforms/asap7
YOSYS := yosys -q
OPENROAD := QT_QPA_PLATFORM=offscreen openroad -no_init -exit

.PHONY: FORCE

# Unpack the kit's gzipped Liberty
LIBRARY_SOURCES := $(foreach vt,LVT RVT SLVT,$(foreach corner,SS FF TT,\
  $(foreach group,AO OA SIMPLE,asap7sc7p5t_$(group)_$(vt)_$(corner)_nldm_211120) asap7sc7p5t_INVBUF_$(vt)_$(corner)_nldm_220122))
LIBRARIES := $(LIBRARY_SOURCES:%=build/lib/%.lib)

build/lib/%.lib: $(PLATFORM)/lib/NLDM/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@

# Rewrite a stamp only when the hash of its inputs changes, so that stages follow content, not dates
define stamp
@mkdir -p $(@D)
@sha256sum $(filter-out FORCE,$^) | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Inputs of $(@F) changed"; fi
endef

# Stages of one level: $(1) is the target prefix, $(2) the design, $(3) the hardened blocks inside it
define level_rules
$(1)_out := build/$(2)
$(1)_session := flow/platform.tcl flow/open.tcl flow/$(2)/settings.tcl $$(wildcard constraints/$(2).*.sdc) /opt/signoff/sdc.tcl
$(1)_views := $(foreach block,$(3),build/$(block)/$(block).lef $(foreach corner,ss ff tt,build/$(block)/$(block)_$(corner).lib))

$$($(1)_out)/1_synth.hash: FORCE flow/synth.tcl flow/platform.tcl flow/$(2)/settings.tcl flow/$(2)/rtl.f \
  $$(shell cat flow/$(2)/rtl.f 2>/dev/null) $(foreach block,$(3),flow/$(block)/rtl.f $$(shell cat flow/$(block)/rtl.f))
	$$(stamp)
$$($(1)_out)/1_synth.v: $$($(1)_out)/1_synth.hash | $(LIBRARIES)
	@echo "Synthesizing $(2), log in $$($(1)_out)/1_synth.log"
	LEVEL=$(2) OUT=$$($(1)_out) $(YOSYS) -l $$($(1)_out)/1_synth.log -c flow/synth.tcl

$$($(1)_out)/2_1_floorplan.hash: FORCE $$($(1)_out)/1_synth.v $$($(1)_session) flow/floorplan.tcl flow/scan_swap.tcl \
  flow/$(2)/floorplan.tcl flow/$(2)/pins.tcl $(wildcard flow/$(2)/regions.tcl) $(foreach block,$(3),build/$(block)/views.hash)
	$$(stamp)
$$($(1)_out)/2_1_floorplan.odb: $$($(1)_out)/2_1_floorplan.hash | $$($(1)_views)
	LEVEL=$(2) OUT=$$($(1)_out) $(OPENROAD) flow/floorplan.tcl 2>&1 | tee $$($(1)_out)/2_1_floorplan.log

$$($(1)_out)/2_2_pdn.hash: FORCE $$($(1)_out)/2_1_floorplan.hash $$($(1)_session) flow/pdn.tcl flow/$(2)/pdn.tcl
	$$(stamp)
$$($(1)_out)/2_2_pdn.odb: $$($(1)_out)/2_2_pdn.hash | $$($(1)_out)/2_1_floorplan.odb
	LEVEL=$(2) OUT=$$($(1)_out) $(OPENROAD) flow/pdn.tcl 2>&1 | tee $$($(1)_out)/2_2_pdn.log

$$($(1)_out)/3_gplace.hash: FORCE $$($(1)_out)/2_2_pdn.hash $$($(1)_session) flow/gplace.tcl flow/scan_stitch.tcl
	$$(stamp)
$$($(1)_out)/3_gplace.odb: $$($(1)_out)/3_gplace.hash | $$($(1)_out)/2_2_pdn.odb
	LEVEL=$(2) OUT=$$($(1)_out) $(OPENROAD) flow/gplace.tcl 2>&1 | tee $$($(1)_out)/3_gplace.log

$$($(1)_out)/4_place.hash: FORCE $$($(1)_out)/3_gplace.hash $$($(1)_session) flow/place.tcl flow/split_memory_nets.tcl flow/report.tcl $(wildcard flow/$(2)/padding.tcl flow/$(2)/selects.tcl)
	$$(stamp)
$$($(1)_out)/4_place.odb: $$($(1)_out)/4_place.hash | $$($(1)_out)/3_gplace.odb
	LEVEL=$(2) OUT=$$($(1)_out) $(OPENROAD) flow/place.tcl 2>&1 | tee $$($(1)_out)/4_place.log

$$($(1)_out)/5_cts.hash: FORCE $$($(1)_out)/4_place.hash $$($(1)_session) flow/cts.tcl flow/report.tcl $(wildcard flow/$(2)/cts.tcl) $(wildcard flow/$(2)/padding.tcl flow/$(2)/selects.tcl)
	$$(stamp)
$$($(1)_out)/5_cts.odb: $$($(1)_out)/5_cts.hash | $$($(1)_out)/4_place.odb
	LEVEL=$(2) OUT=$$($(1)_out) $(OPENROAD) flow/cts.tcl 2>&1 | tee $$($(1)_out)/5_cts.log

$$($(1)_out)/6_1_groute.hash: FORCE $$($(1)_out)/5_cts.hash $$($(1)_session) flow/$(2)/route.tcl flow/groute.tcl flow/report.tcl $(wildcard flow/$(2)/padding.tcl flow/$(2)/selects.tcl) $(wildcard flow/$(2)/route_regions.tcl)
	$$(stamp)
$$($(1)_out)/6_1_groute.odb: $$($(1)_out)/6_1_groute.hash | $$($(1)_out)/5_cts.odb
	LEVEL=$(2) OUT=$$($(1)_out) $(OPENROAD) flow/groute.tcl 2>&1 | tee $$($(1)_out)/6_1_groute.log

$$($(1)_out)/6_2_route.hash: FORCE $$($(1)_out)/6_1_groute.hash $$($(1)_session) flow/$(2)/route.tcl flow/droute.tcl
	$$(stamp)
$$($(1)_out)/6_2_route.odb: $$($(1)_out)/6_2_route.hash | $$($(1)_out)/6_1_groute.odb
	LEVEL=$(2) OUT=$$($(1)_out) $(OPENROAD) flow/droute.tcl 2>&1 | tee $$($(1)_out)/6_2_route.log

# A level with an ECO script of its own runs that in place of the common one
$$($(1)_out)/6_3_eco.hash: FORCE $$($(1)_out)/6_2_route.hash $$($(1)_session) flow/$(2)/route.tcl flow/eco.tcl $(wildcard flow/$(2)/eco.tcl flow/$(2)/port_registers.tcl) $(wildcard flow/$(2)/padding.tcl flow/$(2)/selects.tcl) $(wildcard flow/$(2)/route_regions.tcl)
	$$(stamp)
$$($(1)_out)/6_3_eco.odb: $$($(1)_out)/6_3_eco.hash | $$($(1)_out)/6_2_route.odb
	LEVEL=$(2) OUT=$$($(1)_out) $(OPENROAD) $(firstword $(wildcard flow/$(2)/eco.tcl) flow/eco.tcl) 2>&1 | tee $$($(1)_out)/6_3_eco.log

# Repairs on the ECO stage's extracted wires, made on its database in a second session that routes only
# the nets they touch and the router's violations among the kept wires, in rounds of one session each
# while a round leaves violations and fewer than the round before; a level with a touch-up script then
# makes threshold-flavour swaps that keep every wire on the routed database, in a session of its own,
# and a level with a clock trim script then swaps the flavour of clock buffers to trim its clock skew
$$($(1)_out)/6_4_fix.hash: FORCE $$($(1)_out)/6_3_eco.hash $$($(1)_session) flow/$(2)/route.tcl flow/fix_repair.tcl flow/fix_route.tcl $(wildcard flow/$(2)/fix.tcl) $(wildcard flow/$(2)/padding.tcl flow/$(2)/selects.tcl) $(wildcard flow/$(2)/route_regions.tcl) $(wildcard flow/$(2)/touchup.tcl) $(wildcard flow/$(2)/clock_trim.tcl)
	$$(stamp)
$$($(1)_out)/6_4_fix.odb: $$($(1)_out)/6_4_fix.hash | $$($(1)_out)/6_3_eco.odb
	LEVEL=$(2) OUT=$$($(1)_out) $(OPENROAD) flow/fix_repair.tcl 2>&1 | tee $$($(1)_out)/6_4_fix_repair.log
	for round in 1 2 3 4; do \
	  FIX_ROUND=$$$$round LEVEL=$(2) OUT=$$($(1)_out) $(OPENROAD) flow/fix_route.tcl 2>&1 | tee $$($(1)_out)/6_4_fix_route$$$$round.log || exit 1; \
	  tail -1 $$($(1)_out)/6_4_fix.rounds.txt | grep -q ' violations [1-9][0-9]* kept yes' || break; \
	done
	if [ -f flow/$(2)/touchup.tcl ]; then \
	  LEVEL=$(2) OUT=$$($(1)_out) $(OPENROAD) flow/$(2)/touchup.tcl 2>&1 | tee $$($(1)_out)/6_4_fix_touchup.log || exit 1; \
	fi
	if [ -f flow/$(2)/clock_trim.tcl ]; then \
	  LEVEL=$(2) OUT=$$($(1)_out) $(OPENROAD) flow/$(2)/clock_trim.tcl 2>&1 | tee $$($(1)_out)/6_4_fix_clock_trim.log || exit 1; \
	fi

$$($(1)_out)/6_final.hash: FORCE $$($(1)_out)/6_4_fix.hash $$($(1)_session) flow/final.tcl flow/report.tcl
	$$(stamp)
$$($(1)_out)/6_final.odb: $$($(1)_out)/6_final.hash | $$($(1)_out)/6_4_fix.odb
	LEVEL=$(2) OUT=$$($(1)_out) $(OPENROAD) flow/final.tcl 2>&1 | tee $$($(1)_out)/6_final.log

# Abstract views from the routed block, each Liberty in a session with its corner alone
$$($(1)_out)/abstract.hash: FORCE $$($(1)_out)/6_final.hash $$($(1)_session) flow/abstract.tcl $(wildcard flow/$(2)/views.tcl)
	$$(stamp)
$$($(1)_out)/$(2).lef: $$($(1)_out)/abstract.hash | $$($(1)_out)/6_final.odb
	LEVEL=$(2) OUT=$$($(1)_out) VIEW=lef $(OPENROAD) flow/abstract.tcl 2>&1 | tee $$($(1)_out)/abstract_lef.log
$$($(1)_out)/$(2)_%.lib: $$($(1)_out)/abstract.hash | $$($(1)_out)/6_final.odb
	LEVEL=$(2) OUT=$$($(1)_out) VIEW=$$* CORNER=$$* $(OPENROAD) flow/abstract.tcl 2>&1 | tee $$($(1)_out)/abstract_$$*.log

# The views' own content, which is what a level above depends on: a change inside the block that
# leaves its LEF and Liberty as they were does not rebuild the level above
$$($(1)_out)/views.hash: FORCE $$($(1)_out)/$(2).lef $$($(1)_out)/$(2)_ss.lib $$($(1)_out)/$(2)_ff.lib $$($(1)_out)/$(2)_tt.lib
	$$(stamp)

.PHONY: $(1)-synth $(1)-floorplan $(1)-pdn $(1)-gplace $(1)-place $(1)-cts $(1)-groute $(1)-route $(1)-eco $(1)-fix $(1)-final $(1)-abstract
$(1)-synth: $$($(1)_out)/1_synth.v
$(1)-floorplan: $$($(1)_out)/2_1_floorplan.odb
$(1)-pdn: $$($(1)_out)/2_2_pdn.odb
$(1)-gplace: $$($(1)_out)/3_gplace.odb
$(1)-place: $$($(1)_out)/4_place.odb
$(1)-cts: $$($(1)_out)/5_cts.odb
$(1)-groute: $$($(1)_out)/6_1_groute.odb
$(1)-route: $$($(1)_out)/6_2_route.odb
$(1)-eco: $$($(1)_out)/6_3_eco.odb
$(1)-fix: $$($(1)_out)/6_4_fix.odb
$(1)-final: $$($(1)_out)/6_final.odb
$(1)-abstract: $$($(1)_out)/$(2).lef $$($(1)_out)/$(2)_ss.lib $$($(1)_out)/$(2)_ff.lib $$($(1)_out)/$(2)_tt.lib
endef

$(eval $(call level_rules,slice,cqe_slice,))
$(eval $(call level_rules,top,moire_cqe,cqe_slice))

# Checks run on every landing
.PHONY: ci
ci:
	scripts/ci.sh

# Floorplan and scan targets of the placed slice, and the same check refusing a damaged copy
.PHONY: check-floorplan check-floorplan-bad
check-floorplan: build/cqe_slice/3_gplace.odb
	LEVEL=cqe_slice ODB=$< $(OPENROAD) scripts/check_floorplan.tcl

check-floorplan-bad: build/cqe_slice/3_gplace.odb
	@mkdir -p build/ci
	ODB=$< DAMAGED=build/ci/damaged.odb $(OPENROAD) scripts/damage_floorplan.tcl
	@if LEVEL=cqe_slice ODB=build/ci/damaged.odb $(OPENROAD) scripts/check_floorplan.tcl > build/ci/damaged.log 2>&1; then \
	  echo "The floorplan check passed a damaged slice"; exit 1; fi
	@for expected in "is not on the south edge" "is at R180" "does not reach scan_out"; do \
	  grep -q "$$expected" build/ci/damaged.log || { echo "The floorplan check missed: $$expected"; exit 1; }; done
	@echo "The floorplan check refused the damaged slice"

# Chip bus bands, lane window, pins and scan chains of the top, on the routed top unless TOP_FINAL_ODB
# names an earlier checkpoint, and the same check refusing a damaged copy
.PHONY: check-floorplan-top check-floorplan-top-bad
check-floorplan-top:
	LEVEL=moire_cqe ODB=$(TOP_FINAL_ODB) $(OPENROAD) scripts/check_floorplan.tcl

check-floorplan-top-bad:
	@mkdir -p build/checks/bad
	ODB=$(TOP_FINAL_ODB) DAMAGED=build/checks/bad/floorplan-top.odb $(OPENROAD) scripts/damage_floorplan_top.tcl \
	  > build/checks/bad/floorplan-top.damage.log 2>&1
	@if LEVEL=moire_cqe ODB=build/checks/bad/floorplan-top.odb $(OPENROAD) scripts/check_floorplan.tcl \
	  > build/checks/bad/floorplan-top.log 2>&1; then echo "The floorplan check passed a damaged top"; exit 1; fi
	@for expected in "band at x 696.000 to 700.000 um is blocked on M7 from the south edge only up to y 117.990 um" \
	  "pin cpl0_valid at x 709.984 um lies on the chip bus band at 708.000 to 712.000 um" \
	  "lane pin cpl1_valid at x 630.484 um is outside the lane window" \
	  "wire of band_probe at x 721.984 to 722.016 um lies on the chip bus band at 720.000 to 724.000 um" \
	  "supply shape of VDD at x 301.000 to 302.000 um lies on the chip bus band at 300.000 to 304.000 um"; do \
	  grep -qF "$$expected" build/checks/bad/floorplan-top.log || { echo "The floorplan check missed: $$expected"; exit 1; }; done
	@echo "The floorplan check refused the damaged top: a band cut short, a lane pin on a band, one outside the window, a wire and a strap on bands"

# The same check on rev B, whose lane pins stand on the east edge, and refusing a damaged copy of it
# The damage is that of the rev A top: in rev B the two moved lane pins leave the east edge.
REVB_FINAL_ODB ?= build/moire_cqe_revb/6_final.odb
.PHONY: check-floorplan-revb check-floorplan-revb-bad
check-floorplan-revb:
	LEVEL=moire_cqe_revb ODB=$(REVB_FINAL_ODB) $(OPENROAD) scripts/check_floorplan.tcl

check-floorplan-revb-bad:
	@mkdir -p build/checks/bad
	ODB=$(REVB_FINAL_ODB) DAMAGED=build/checks/bad/floorplan-revb.odb $(OPENROAD) scripts/damage_floorplan_top.tcl \
	  > build/checks/bad/floorplan-revb.damage.log 2>&1
	@if LEVEL=moire_cqe_revb ODB=build/checks/bad/floorplan-revb.odb $(OPENROAD) scripts/check_floorplan.tcl \
	  > build/checks/bad/floorplan-revb.log 2>&1; then echo "The floorplan check passed a damaged rev B"; exit 1; fi
	@for expected in "band at x 696.000 to 700.000 um is blocked on M7 from the south edge only up to y 117.990 um" \
	  "pin cpl0_valid is not on the east edge" "pin cpl1_valid is not on the east edge" \
	  "wire of band_probe at x 721.984 to 722.016 um lies on the chip bus band at 720.000 to 724.000 um" \
	  "supply shape of VDD at x 301.000 to 302.000 um lies on the chip bus band at 300.000 to 304.000 um"; do \
	  grep -qF "$$expected" build/checks/bad/floorplan-revb.log || { echo "The floorplan check missed: $$expected"; exit 1; }; done
	@echo "The floorplan check refused the damaged rev B: a band cut short, two lane pins off the east edge, a wire and a strap on bands"

# Protocol models, outside CI
.PHONY: model
model:
	model/run_models.sh

# Picture of the placed top by unit (gather blue, half merges red, lane stage purple, ingress green,
# beat copies orange, doorbells brown, notifications pink, bridge cyan, slices grey)
.PHONY: top-picture
top-picture: build/moire_cqe/4_place.odb
	ODB=$< DUMP=build/moire_cqe/units.txt $(OPENROAD) scripts/dump_units.tcl
	$(PYTHON_EXE) scripts/unit_picture.py build/moire_cqe/units.txt build/moire_cqe/4_place_units.png build/moire_cqe/units.gds

# Four-state run of the top: no control output may be unknown after reset, and without a reset some must be
.PHONY: fourstate fourstate-bad
fourstate:
	scripts/fourstate.sh

fourstate-bad:
	@if scripts/fourstate.sh +reset=0 > build/fourstate_bad.log 2>&1; then \
	  echo "The four-state check passed a run without reset"; exit 1; fi
	@grep -q "unknown control output" build/fourstate_bad.log
	@echo "The four-state check refused the run without reset"
-include mk/checks.mk
-include mk/gds.mk
-include mk/revb.mk

# Every level to GDS, the sign-off of each and the project's own checks, outside CI (hours)
.PHONY: signoff
signoff:
	scripts/signoff.sh
