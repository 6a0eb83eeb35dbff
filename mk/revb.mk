# Revision B, the I/O ECO on the signed-off rev A database, in a build folder of its own

revb_out := build/moire_cqe_revb
revb_session := flow/platform.tcl flow/open.tcl flow/moire_cqe/settings.tcl flow/moire_cqe_revb/settings.tcl \
  constraints/moire_cqe_revb.func.sdc constraints/moire_cqe.shift.sdc /opt/signoff/sdc.tcl

# The ECO follows the rev A database's own inputs, and writes the routed database, netlist, SDC and SPEF
# The ECO routes the nets that it touched, and the touch-up then makes flavour swaps on its extracted wires
$(revb_out)/6_final.hash: FORCE build/moire_cqe/6_final.hash $(revb_session) flow/moire_cqe/route.tcl flow/report.tcl eco/revb.tcl eco/revb_touchup.tcl
	$(stamp)
$(revb_out)/6_final.odb: $(revb_out)/6_final.hash | build/moire_cqe/6_final.odb
	LEVEL=moire_cqe_revb OUT=$(revb_out) $(OPENROAD) eco/revb.tcl 2>&1 | tee $(revb_out)/6_final.log
	LEVEL=moire_cqe_revb OUT=$(revb_out) $(OPENROAD) eco/revb_touchup.tcl 2>&1 | tee $(revb_out)/6_final_touchup.log

# Abstract views, each Liberty in a session with its corner alone
$(revb_out)/abstract.hash: FORCE $(revb_out)/6_final.hash $(revb_session) flow/abstract.tcl
	$(stamp)
$(revb_out)/moire_cqe.lef: $(revb_out)/abstract.hash | $(revb_out)/6_final.odb
	LEVEL=moire_cqe_revb OUT=$(revb_out) VIEW=lef $(OPENROAD) flow/abstract.tcl 2>&1 | tee $(revb_out)/abstract_lef.log
$(revb_out)/moire_cqe_%.lib: $(revb_out)/abstract.hash | $(revb_out)/6_final.odb
	LEVEL=moire_cqe_revb OUT=$(revb_out) VIEW=$* CORNER=$* $(OPENROAD) flow/abstract.tcl 2>&1 | tee $(revb_out)/abstract_$*.log

# GDS with the slice's own layout merged in
$(revb_out)/6_final.gds: $(revb_out)/6_final.odb flow/gds.py build/cqe_slice/6_final.gds | build/cqe_slice/cqe_slice.lef
	rm -f $(revb_out)/6_final.def
	printf 'read_db %s\nwrite_def %s\n' $< $(revb_out)/6_final.def | $(OPENROAD) 2>&1 | tee $(revb_out)/6_gds_def.log
	$(PYTHON_EXE) flow/gds.py --design moire_cqe --def $(revb_out)/6_final.def --out $@ \
	  --lef build/cqe_slice/cqe_slice.lef --gds build/cqe_slice/6_final.gds \
	  --allow-empty '$(GDS_ALLOW_EMPTY)' 2>&1 | tee $(revb_out)/6_gds.log

.PHONY: top-revb top-revb-abstract top-revb-gds
top-revb: $(revb_out)/6_final.odb
top-revb-abstract: $(revb_out)/moire_cqe.lef $(revb_out)/moire_cqe_ss.lib $(revb_out)/moire_cqe_ff.lib $(revb_out)/moire_cqe_tt.lib
top-revb-gds: $(revb_out)/6_final.gds
