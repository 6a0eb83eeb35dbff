# Project checks

# Databases judged by the physical target checks
# Override them to judge an earlier checkpoint, for example TOP_FINAL_ODB=build/moire_cqe/4_place.odb.
SLICE_PLACED_ODB ?= build/cqe_slice/4_place.odb
SLICE_FINAL_ODB ?= build/cqe_slice/6_final.odb
TOP_FINAL_ODB ?= build/moire_cqe/6_final.odb
comma := ,

# Folder of the verdicts of the checks below that run in openroad, for example build/checks/revb for rev B
CHECKS_OUT ?= build/checks

# Run a check script in openroad and print its verdict line
# $(1) is the check's name, $(2) its script, $(3) its environment. A run that ends without a verdict
# fails with a line of its own, so that a crash never reads as a pass.
define openroad_check
@mkdir -p $(CHECKS_OUT)
@rm -f $(CHECKS_OUT)/$(1).txt
@$(3) REPORT=$(CHECKS_OUT)/$(1).txt $(OPENROAD) $(2) > $(CHECKS_OUT)/$(1).log 2>&1; status=$$?; \
  if ! grep -q '^CHECK $(1) ' $(CHECKS_OUT)/$(1).txt 2>/dev/null; then \
    echo "CHECK $(1) FAIL - (no verdict, see $(CHECKS_OUT)/$(1).log)" | tee -a $(CHECKS_OUT)/$(1).txt; exit 1; fi; \
  grep -h '^CHECK $(1) ' $(CHECKS_OUT)/$(1).txt; \
  grep -q '^CHECK $(1) PASS' $(CHECKS_OUT)/$(1).txt && exit $$status; exit 1
endef

# Make a damaged copy, run the check on it, and pass only if the check refused it as expected
# $(1) is the check's name, $(2) its damage script, $(3) the database to damage, $(4) the check script,
# $(5) the check's environment, $(6) the message that the refusal must contain, $(7) what was damaged.
define openroad_check_bad
@mkdir -p build/checks/bad
ODB=$(3) DAMAGED=build/checks/bad/$(1).odb $(OPENROAD) $(2) > build/checks/bad/$(1).damage.log 2>&1
@if $(5) REPORT=build/checks/bad/$(1).txt $(OPENROAD) $(4) > build/checks/bad/$(1).log 2>&1; then \
  echo "The $(1) check passed $(7)"; exit 1; fi
@grep -q '^CHECK $(1) FAIL' build/checks/bad/$(1).txt || { echo "The $(1) check gave no FAIL verdict on $(7)"; exit 1; }
@grep -q "$(6)" build/checks/bad/$(1).txt || { echo "The $(1) check missed: $(6)"; exit 1; }
@echo "The $(1) check refused $(7): $(6)"
endef

# SLVT share of each level and of the whole engine
.PHONY: check-slvt-share check-slvt-share-bad
check-slvt-share:
	$(call openroad_check,slvt-share,scripts/check_slvt_share.tcl,SLICE_ODB=$(SLICE_FINAL_ODB) TOP_ODB=$(TOP_FINAL_ODB))

check-slvt-share-bad:
	$(call openroad_check_bad,slvt-share,scripts/damage_slvt_share.tcl,$(SLICE_FINAL_ODB),scripts/check_slvt_share.tcl,\
	  SLICE_ODB=build/checks/bad/slvt-share.odb TOP_ODB=$(TOP_FINAL_ODB),MISS SLVT share of cqe_slice,a slice with SLVT swapped in)

# Slice utilization, judged on the placed slice and reported for the final one
.PHONY: check-slice-utilization check-slice-utilization-bad
check-slice-utilization:
	$(call openroad_check,slice-utilization,scripts/check_slice_utilization.tcl,PLACED_ODB=$(SLICE_PLACED_ODB) FINAL_ODB=$(SLICE_FINAL_ODB))

check-slice-utilization-bad:
	$(call openroad_check_bad,slice-utilization,scripts/damage_slice_utilization.tcl,$(SLICE_PLACED_ODB),scripts/check_slice_utilization.tcl,\
	  PLACED_ODB=build/checks/bad/slice-utilization.odb FINAL_ODB=build/checks/bad/slice-utilization.odb,MISS placed utilization,a slice with cells removed)

# Plain channels between the slices and along the die edges of the top
.PHONY: check-channel-widths check-channel-widths-bad
check-channel-widths:
	$(call openroad_check,channel-widths,scripts/check_channel_widths.tcl,TOP_ODB=$(TOP_FINAL_ODB))

check-channel-widths-bad:
	$(call openroad_check_bad,channel-widths,scripts/damage_channel_widths.tcl,$(TOP_FINAL_ODB),scripts/check_channel_widths.tcl,\
	  TOP_ODB=build/checks/bad/channel-widths.odb,MISS north row$(comma) u_slice_0 to u_slice_2 is,a top with a slice moved apart)

# Scan shift simulation of both levels
# Override the netlists to shift an earlier checkpoint, for example SLICE_FINAL_NETLIST=build/cqe_slice/5_cts.v.
SLICE_FINAL_NETLIST ?= build/cqe_slice/6_final.v
TOP_FINAL_NETLIST ?= build/moire_cqe/6_final.v
SLICE_SCAN_CHAINS ?= build/cqe_slice/scan_chains.tsv
TOP_SCAN_CHAINS ?= build/moire_cqe/scan_chains.tsv
scan_shift_liberty = $(filter %_TT_nldm_211120.lib %_TT_nldm_220122.lib,$(LIBRARIES)) \
  $(foreach vt,LVT RVT SLVT,$(PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib)
scan_shift = python3 scripts/check_scan_shift.py --liberty $(scan_shift_liberty) --slice-chains $(SLICE_SCAN_CHAINS)

.PHONY: check-scan-shift check-scan-shift-bad
# SCAN_SHIFT_OUT names the folder of the report, for example build/checks/revb with the rev B netlist, whose
# chains are those of rev A (its ECO moves lane pins and their buffers only).
SCAN_SHIFT_OUT ?= build/checks
check-scan-shift: | $(LIBRARIES)
	@mkdir -p $(SCAN_SHIFT_OUT)
	@rm -f $(SCAN_SHIFT_OUT)/scan-shift.txt
	@$(scan_shift) --report $(SCAN_SHIFT_OUT)/scan-shift.txt --work $(SCAN_SHIFT_OUT)/scan_shift \
	  --slice-netlist $(SLICE_FINAL_NETLIST) --top-netlist $(TOP_FINAL_NETLIST) --top-chains $(TOP_SCAN_CHAINS) \
	  2>&1 | tee $(SCAN_SHIFT_OUT)/scan-shift.log; status=$$?; \
	  if ! grep -q '^CHECK scan-shift ' $(SCAN_SHIFT_OUT)/scan-shift.txt 2>/dev/null; then \
	    echo "CHECK scan-shift FAIL - chains (no verdict, see $(SCAN_SHIFT_OUT)/scan-shift.log)" | tee -a $(SCAN_SHIFT_OUT)/scan-shift.txt; exit 1; fi; \
	  exit $$status

# Swap scan_in[0] and scan_in[1] and cut chain 2 in a copy of the slice, which the check must refuse chain by chain
check-scan-shift-bad: | $(LIBRARIES)
	@mkdir -p build/checks/bad
	python3 scripts/damage_scan_shift.py --netlist $(SLICE_FINAL_NETLIST) --chains $(SLICE_SCAN_CHAINS) \
	  --out build/checks/bad/scan-shift.v > build/checks/bad/scan-shift.damage.log 2>&1
	@if $(scan_shift) --levels cqe_slice --report build/checks/bad/scan-shift.txt --work build/checks/bad/scan_shift \
	  --slice-netlist build/checks/bad/scan-shift.v > build/checks/bad/scan-shift.log 2>&1; then \
	  echo "The scan-shift check passed a slice with broken chains"; exit 1; fi
	@grep -q '^CHECK scan-shift FAIL' build/checks/bad/scan-shift.txt || { echo "The scan-shift check gave no FAIL verdict"; exit 1; }
	@for expected in "cqe_slice chain 0: FAIL scan_out[0] shows the pattern of scan_in[1]" \
	  "cqe_slice chain 1: FAIL scan_out[1] shows the pattern of scan_in[0]" \
	  "cqe_slice chain 2: FAIL the pattern does not reach scan_out[2]" "cqe_slice chain 3: PASS"; do \
	  grep -qF "$$expected" build/checks/bad/scan-shift.txt || { echo "The scan-shift check missed: $$expected"; exit 1; }; done
	@echo "The scan-shift check refused the slice with scan_in[0] and scan_in[1] swapped and chain 2 cut"

# Flat timing of the top with the slice netlist linked under each instance, one sta session for each mode and corner
# % in a SPEF name stands for the corner, where the views differ by corner (the kit has one set of
# extraction rules, so the flow writes one SPEF). For an earlier checkpoint, point the netlists at it and the SPEFs at
# placement estimates, for example FLAT_TOP_SPEF=build/checks/estimate/moire_cqe/4_place.spef, which the rule below
# writes from build/moire_cqe/4_place.odb. Empty SPEF names time pin loads only.
FLAT_TOP_NETLIST ?= $(TOP_FINAL_NETLIST)
FLAT_SLICE_NETLIST ?= $(SLICE_FINAL_NETLIST)
FLAT_TOP_SPEF ?= build/moire_cqe/6_final.spef
FLAT_SLICE_SPEF ?= build/cqe_slice/6_final.spef
FLAT_THREADS ?= 4
# Constraints of each mode, and the folders of the sessions and of the verdicts; rev B, for example, is timed with
# FLAT_SDC_func=constraints/moire_cqe_revb.func.sdc FLAT_OUT=build/checks/flat_revb FLAT_REPORTS=build/checks/revb
FLAT_SDC_func ?= constraints/moire_cqe.func.sdc
FLAT_SDC_shift ?= constraints/moire_cqe.shift.sdc
FLAT_OUT ?= build/checks/flat
FLAT_REPORTS ?= build/checks
STA := sta -no_init -exit
flat_out := $(FLAT_OUT)
flat_bad := build/checks/bad/flat
flat_sessions := $(foreach mode,func shift,$(foreach corner,ss ff,$(flat_out)/$(mode)_$(corner).txt))
flat_spefs := $(foreach corner,ss ff,$(subst %,$(corner),$(FLAT_TOP_SPEF) $(FLAT_SLICE_SPEF)))
flat_mode = $(firstword $(subst _, ,$*))
flat_corner = $(lastword $(subst _, ,$*))

# Placement estimate of one level's checkpoint, written once; delete it to write it again
# The checkpoint is no prerequisite, so that a check never starts a stage of the flow.
build/checks/estimate/%.spef: | $(LIBRARIES)
	@mkdir -p $(@D)
	LEVEL=$(patsubst %/,%,$(dir $*)) OUT=build/$(patsubst %/,%,$(dir $*)) ODB=build/$*.odb SPEF=$@ \
	  $(OPENROAD) scripts/check_flat_timing_estimate.tcl > $@.log 2>&1

# Rerun the sessions when their inputs or the names of their inputs change
# Netlists and parasitics are hashed, not made: a check never starts a stage of the flow.
$(flat_out)/inputs.hash: FORCE $(filter build/checks/estimate/%,$(flat_spefs))
	@mkdir -p $(@D)
	@{ echo "$(FLAT_TOP_NETLIST) $(FLAT_SLICE_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_SLICE_SPEF) $(FLAT_SDC_func) $(FLAT_SDC_shift)"; \
	  sha256sum $(wildcard $(FLAT_TOP_NETLIST) $(FLAT_SLICE_NETLIST) $(flat_spefs)) scripts/check_flat_timing.tcl \
	  scripts/check_flat_timing_stitch.tcl $(FLAT_SDC_func) $(FLAT_SDC_shift) flow/platform.tcl; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Join the parasitics at the slice pins once a corner, for both modes and the damaged slice
flat_parasitics := $(if $(FLAT_TOP_SPEF)$(FLAT_SLICE_SPEF),yes)
flat_stitched = $(flat_out)/stitched_$(1)_top.spef $(flat_out)/stitched_$(1)_slice.spef

$(flat_out)/stitched_%_top.spef: $(flat_out)/inputs.hash
	@echo "Joining the $* parasitics at the slice pins, log in $(@:.spef=.log)"
	@tclsh scripts/check_flat_timing_stitch.tcl $(subst %,$*,$(FLAT_TOP_SPEF)) $(subst %,$*,$(FLAT_SLICE_SPEF)) \
	  $@ $(flat_out)/stitched_$*_slice.spef > $(@:.spef=.log) 2>&1

$(foreach corner,ss ff,$(eval $(foreach mode,func shift,$(flat_out)/$(mode)_$(corner).txt $(flat_bad)/$(mode)_$(corner).txt): \
  $(if $(flat_parasitics),$(flat_out)/stitched_$(corner)_top.spef)))

# One session on the joined parasitics; $(1) is the output folder, $(2) the slice netlist
define flat_session
@mkdir -p $(1)
@echo "Flat timing session $* on $(2), log in $(1)/$*.log"
@rm -f $(1)/$*.log
FLAT_CORNER=$(flat_corner) FLAT_MODE=$(flat_mode) FLAT_OUT=$(1) FLAT_SDC=$(FLAT_SDC_$(flat_mode)) FLAT_THREADS=$(FLAT_THREADS) \
  TOP_NETLIST=$(FLAT_TOP_NETLIST) SLICE_NETLIST=$(2) \
  TOP_SPEF=$(if $(flat_parasitics),$(word 1,$(call flat_stitched,$(flat_corner)))) \
  SLICE_SPEF=$(if $(flat_parasitics),$(word 2,$(call flat_stitched,$(flat_corner)))) \
  $(STA) scripts/check_flat_timing.tcl > $(1)/$*.log 2>&1
endef

$(flat_out)/%.txt: $(flat_out)/inputs.hash | $(LIBRARIES)
	$(call flat_session,$(flat_out),$(FLAT_SLICE_NETLIST))

# A session that failed leaves no summary, and the verdicts below then fail on it
# Remove the summaries when the sessions could not be brought up to date, so that no verdict reads an
# earlier run's (three of these checks started at once once raced on the inputs' hash, and the verdicts
# read the summaries of the run before).
.PHONY: check-flat-timing check-core-skew check-insertion-delay
check-flat-timing:
	-@$(MAKE) --no-print-directory -k $(flat_sessions) || rm -f $(flat_sessions)
	@mkdir -p $(FLAT_REPORTS)
	@tclsh scripts/check_flat_timing_report.tcl $(FLAT_REPORTS)/flat-timing.txt $(flat_sessions)

check-core-skew:
	-@$(MAKE) --no-print-directory $(flat_out)/func_ss.txt || rm -f $(flat_out)/func_ss.txt $(flat_out)/func_ss.arrivals.tsv
	@mkdir -p $(FLAT_REPORTS)
	@tclsh scripts/check_skew.tcl $(flat_out)/func_ss.arrivals.tsv $(FLAT_REPORTS)/core-skew.txt

check-insertion-delay:
	-@$(MAKE) --no-print-directory $(flat_out)/func_ss.txt || rm -f $(flat_out)/func_ss.txt $(flat_out)/func_ss.arrivals.tsv
	@mkdir -p $(FLAT_REPORTS)
	@tclsh scripts/check_insertion_delay.tcl $(flat_out)/func_ss.arrivals.tsv $(FLAT_REPORTS)/insertion-delay.txt

# The slice with one register clocked through 60 buffers, timed flat at SS in func mode
# The worst setup path inside the slices must start at that register, since the real slices may fail setup too.
$(flat_bad)/cqe_slice.v: $(flat_out)/inputs.hash scripts/check_skew_damage.tcl | $(LIBRARIES)
	@mkdir -p $(@D)
	SLICE_NETLIST=$(FLAT_SLICE_NETLIST) DAMAGED=$@ $(STA) scripts/check_skew_damage.tcl > $@.log 2>&1

$(flat_bad)/%.txt: $(flat_bad)/cqe_slice.v $(flat_out)/inputs.hash | $(LIBRARIES)
	$(call flat_session,$(flat_bad),$(flat_bad)/cqe_slice.v)

.PHONY: check-flat-timing-bad check-core-skew-bad check-insertion-delay-bad
check-flat-timing-bad:
	-@$(MAKE) --no-print-directory $(flat_bad)/func_ss.txt
	@if tclsh scripts/check_flat_timing_report.tcl build/checks/bad/flat-timing.txt $(flat_bad)/func_ss.txt > build/checks/bad/flat-timing.log 2>&1; then \
	  echo "The flat-timing check passed the slice with a late register clock"; exit 1; fi
	@grep -q '^CHECK flat-timing FAIL' build/checks/bad/flat-timing.log || { echo "The flat-timing check gave no FAIL verdict"; exit 1; }
	@register=$$(cat $(flat_bad)/cqe_slice.v.register); \
	  grep -F "setup fails inside the slices in func_ss" build/checks/bad/flat-timing.log | grep -qF "/$$register/" || \
	  { echo "The flat-timing check missed: setup fails inside the slices in func_ss ... from $$register"; exit 1; }; \
	  echo "The flat-timing check refused the slice with $$register clocked late: setup fails inside the slices from it"

# The real session's arrivals with one register of u_slice_3 moved 1 ns after the latest, which both checks must name
$(flat_bad)/late.arrivals.tsv: $(flat_out)/func_ss.txt scripts/check_skew_late_register.tcl
	@mkdir -p $(@D)
	tclsh scripts/check_skew_late_register.tcl $(flat_out)/func_ss.arrivals.tsv $@

# $(1) is the check's name, $(2) its verdict command, $(3) the start of the line that must name the late register
define late_register_bad
-@$(MAKE) --no-print-directory $(flat_bad)/late.arrivals.tsv
@test -f $(flat_bad)/late.arrivals.tsv.register || { echo "The $(1) check has no damaged arrivals"; exit 1; }
@if $(2) > build/checks/bad/$(1).log 2>&1; then echo "The $(1) check passed a register clocked 1 ns late"; exit 1; fi
@grep -q '^CHECK $(1) FAIL' build/checks/bad/$(1).log || { echo "The $(1) check gave no FAIL verdict"; exit 1; }
@pin=$$(cat $(flat_bad)/late.arrivals.tsv.register); \
  grep -F "$(3)" build/checks/bad/$(1).log | grep -qF "$$pin" || { echo "The $(1) check missed: $(3) ... $$pin"; exit 1; }; \
  echo "The $(1) check refused $$pin clocked 1 ns late: $(3)"
endef

check-core-skew-bad:
	$(call late_register_bad,core-skew,tclsh scripts/check_skew.tcl $(flat_bad)/late.arrivals.tsv build/checks/bad/core-skew.txt,spread among the registers of one slice is)

check-insertion-delay-bad:
	$(call late_register_bad,insertion-delay,tclsh scripts/check_insertion_delay.tcl $(flat_bad)/late.arrivals.tsv build/checks/bad/insertion-delay.txt,slice$(comma) clock entry to its registers is)

# Proof of the functional mode's false setup paths through the scan ports, on both final netlists
# The bad input is the same netlist with the scan enable left free, whose SE pins are then not held low.
.PHONY: check-scan-false-path check-scan-false-path-bad
check-scan-false-path:
	$(call openroad_check,scan-false-path-cqe_slice,scripts/check_scan_false_path.tcl,LEVEL=cqe_slice OUT=build/cqe_slice NETLIST=$(SLICE_FINAL_NETLIST))
	$(call openroad_check,scan-false-path-moire_cqe,scripts/check_scan_false_path.tcl,LEVEL=moire_cqe OUT=build/moire_cqe NETLIST=$(TOP_FINAL_NETLIST))

check-scan-false-path-bad:
	@mkdir -p build/checks/bad
	@if SCAN_EN_FREE=1 LEVEL=cqe_slice OUT=build/cqe_slice NETLIST=$(SLICE_FINAL_NETLIST) REPORT=build/checks/bad/scan-false-path.txt \
	  $(OPENROAD) scripts/check_scan_false_path.tcl > build/checks/bad/scan-false-path.log 2>&1 \
	  && grep -q '^CHECK scan-false-path-cqe_slice PASS' build/checks/bad/scan-false-path.txt; then \
	  echo "The scan-false-path check passed a slice with the scan enable free"; exit 1; fi
	@grep -q '^CHECK scan-false-path-cqe_slice FAIL' build/checks/bad/scan-false-path.txt || { echo "The scan-false-path check gave no FAIL verdict on a slice with the scan enable free"; exit 1; }
	@grep -q 'whose SE is not held low' build/checks/bad/scan-false-path.txt || { echo "The scan-false-path check missed: whose SE is not held low"; exit 1; }
	@echo "The scan-false-path check refused a slice with the scan enable free: whose SE is not held low"

# Report of the top's clock trunk: layers, buffer and wire delays of each trunk net at SS (a report, not a check)
TOP_FINAL_SPEF ?= build/moire_cqe/6_final.spef
.PHONY: report-clock-trunk
report-clock-trunk:
	@mkdir -p build/checks
	LEVEL=moire_cqe OUT=build/moire_cqe CORNER=ss ODB=$(TOP_FINAL_ODB) SPEF=$(TOP_FINAL_SPEF) REPORT=build/checks/clock-trunk.txt \
	  $(OPENROAD) scripts/report_clock_trunk.tcl > build/checks/clock-trunk.log 2>&1 || { tail -3 build/checks/clock-trunk.log; exit 1; }
	@cat build/checks/clock-trunk.txt
