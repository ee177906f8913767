include tools/rev2.mk

.PHONY: rev2-sources rev2-synth rev2-equivalence rev2 rev2-gds rev2-signoff rev2-views

# revision 2: a metal-only change on the delivered layout of revision 1
# rtl/ and the locked tb/ stay as they are; the patches in eco/ apply to copies in the build folder
REV2 = $(B)/rev2
REV2_SOURCES = $(REV2)/src
REV2_RTL = $(addprefix $(REV2_SOURCES)/,$(RTL))
REV2_FINGERPRINT = tests/cases/rev1$(if $(GRADE),_$(GRADE))_fingerprint.txt
REV2_CONFIG = $(CONFIG)_rev2
# each grade's netlist numbers its nets in its own way, so each has its own patch
export REV2_PATCH = eco/rev2_netlist$(if $(GRADE),_$(GRADE)).txt

# the patch of this grade, written from its delivered revision 1 layout and committed; it must be written again
# whenever revision 1 changes, which the fingerprint check then shows
.PHONY: rev2-patch
rev2-patch: $(B)/leakage/$(TOP).def $(B)/lib/done
	python3 scripts/rev2_patch.py $(B)/leakage/$(TOP).v $(B)/leakage/$(TOP).def $(B)/lib \
		"$(if $(GRADE),speed,product) grade" > $(REV2_PATCH).new
	mv $(REV2_PATCH).new $(REV2_PATCH)

$(REV2_SOURCES)/done: $(RTL) rtl/files.f $(wildcard tb/*.sv tb/*.svh tb/*.f tb/models/*.v) eco/rtl.patch eco/tb.patch
	rm -rf $(REV2_SOURCES)
	mkdir -p $(REV2_SOURCES)
	cp -r rtl tb $(REV2_SOURCES)/
	cd $(REV2_SOURCES) && patch -p1 --no-backup-if-mismatch --forward < $(CURDIR)/eco/rtl.patch
	cd $(REV2_SOURCES) && patch -p1 --no-backup-if-mismatch --forward < $(CURDIR)/eco/tb.patch
	sed 's|^rtl/|$(REV2_SOURCES)/rtl/|' rtl/files.f > $(REV2_SOURCES)/files.f
	touch $@
rev2-sources: $(REV2_SOURCES)/done

rev2-synth: $(REV2)/synth/$(TOP).v
$(REV2)/synth/$(TOP).v: $(REV2_SOURCES)/done $(FUNC_SDC) tools/synth.tcl tools/tools.mk $(B)/lib/done
	$(synthesize_rev2)

# nets of clk paths with under 15 ps of setup at SS in revision 1, whose neighbouring tracks the change keeps free
$(REV2)/critical_nets.txt: $(B)/leakage/$(TOP).def $(B)/leakage/$(TOP).spef scripts/critical_nets.tcl
	mkdir -p $(REV2)
	CRITICAL_LAYOUT=$(B)/leakage CRITICAL_SPEF=$(B)/leakage/$(TOP).spef CRITICAL_FILE=$@.new CRITICAL_PS=15 \
		$(MEASURE) -log $(REV2)/critical_nets.log scripts/critical_nets.tcl > /dev/null \
		|| { tail -20 $(REV2)/critical_nets.log; exit 1; }
	mv $@.new $@

# the rebuilt revision 1 must be the delivered one before anything is edited
$(REV2)/fingerprint.ok: $(B)/leakage/$(TOP).def $(B)/leakage/$(TOP).gds $(REV2_FINGERPRINT) scripts/fingerprint.py
	mkdir -p $(REV2)
	python3 scripts/fingerprint.py check $(REV2_FINGERPRINT) $(B)/leakage/$(TOP).def $(B)/leakage/$(TOP).gds \
		> $(REV2)/fingerprint.log 2>&1 || { tail -20 $(REV2)/fingerprint.log; exit 1; }
	cp $(REV2)/fingerprint.log $@

# the gate-level edit on spares, its routing with every other wire held, and the spliced layout
# each stage is redone when the content of its inputs changes
$(B)/stamps/rev2_edit: $(REV2)/fingerprint.ok FORCE
	$(call stamp,$(B)/leakage/$(TOP).odb $(REV2)/fingerprint.ok $(REV2_PATCH) flow/rev2_edit.tcl flow/scan.tcl \
		flow/setup.tcl tools/hooks/stage.tcl tools/tools.mk)

$(REV2)/edit.def $(REV2)/edit.v $(REV2)/changed_nets.txt $(REV2)/spares_used.txt &: $(B)/stamps/rev2_edit
	$(call layout,rev2_edit)

# the edited netlist against the patched rtl, through the patched synthesis's stages
$(REV2)/edit_named.v: $(REV2)/edit.v $(REV2)/synth/$(TOP).v flow/rev2_names.py
	python3 flow/rev2_names.py $(REV2)/edit.v $(REV2)/spares_used.txt $(REV2)/synth/$(TOP).v $@

rev2-equivalence: $(REV2)/edit_named.v $(REV2)/synth/$(TOP).v
	$(call equivalence,$(REV2)/edit_named.v,$(REV2_RTL),$(REV2)/synth/stages,$(realpath $(B))/rev2/equivalence)

# the routing in two passes: the changed nets that revision 1 wired above M4 first, alone, then the others with
# those held (flow/rev2_route.tcl)
$(B)/stamps/rev2_join: $(REV2)/edit.def $(REV2)/critical_nets.txt FORCE
	$(call stamp,$(REV2)/edit.def $(REV2)/changed_nets.txt $(REV2)/critical_nets.txt flow/rev2_join.tcl \
		flow/rev2_route.tcl flow/setup.tcl tools/hooks/stage.tcl tools/tools.mk tools/rev2.mk)

$(REV2)/routed_joined.def $(REV2)/joined_nets.txt &: $(B)/stamps/rev2_join
	$(call rev2_layout,rev2_join)

$(REV2)/edit_joined.def: $(REV2)/routed_joined.def flow/rev2_splice.py
	python3 flow/rev2_splice.py --allow-none $(REV2)/edit.def $(REV2)/routed_joined.def $(REV2)/joined_nets.txt \
		$(REV2)/joined_nets.txt $@

$(B)/stamps/rev2_route: $(REV2)/edit_joined.def $(REV2)/critical_nets.txt FORCE
	$(call stamp,$(REV2)/edit_joined.def $(REV2)/joined_nets.txt $(REV2)/changed_nets.txt $(REV2)/critical_nets.txt \
		flow/rev2_route.tcl flow/setup.tcl tools/hooks/stage.tcl tools/tools.mk tools/rev2.mk)

$(REV2)/routed_changes.def $(REV2)/routed_nets.txt &: $(B)/stamps/rev2_route
	$(call rev2_layout,rev2_route)

# the joined nets' statements are already in edit_joined.def, so the second splice joins nothing
$(REV2)/$(TOP).def: $(REV2)/routed_changes.def flow/rev2_splice.py
	: > $(REV2)/none.txt
	python3 flow/rev2_splice.py --allow-none $(REV2)/edit_joined.def $(REV2)/routed_changes.def \
		$(REV2)/routed_nets.txt $(REV2)/none.txt $@

$(B)/stamps/rev2_finish: $(REV2)/$(TOP).def FORCE
	$(call stamp,$(REV2)/$(TOP).def flow/rev2_finish.tcl flow/setup.tcl tools/hooks/stage.tcl tools/tools.mk tools/rev2.mk)

$(REV2)/$(TOP).odb $(REV2)/$(TOP).v $(REV2)/$(TOP).spef &: $(B)/stamps/rev2_finish
	$(call rev2_layout,rev2_finish)

rev2: $(REV2)/$(TOP).odb
rev2-gds: $(REV2)/$(TOP).gds
$(REV2)/$(TOP).gds: $(REV2)/$(TOP).def
	$(call merge_gds,rev2)

# sign-off of revision 2, with the equivalence of the edit, the own checks and the list of what changed
REV2_CHECKS = CHECK_DIR=$(B)/checks/rev2 CHECK_DEF=$(REV2)/$(TOP).def CHECK_NETLIST=$(REV2)/$(TOP).v \
	VT_MIX_FLAGS="--max-slvt 28 --min-rvt 30" CLOCK_LAYOUT=rev2 RESET_X_BENCH=$(REV2_SOURCES)/tb/reset_x_tb.sv
rev2-signoff: $(REV2)/$(TOP).gds $(REV2)/synth/$(TOP).v
	status=0; \
	$(MAKE) rev2-equivalence || status=1; \
	$(SIGNOFF_LOCK) signoff run signoff/$(REV2_CONFIG).toml $(SIGNOFF_FLAGS) --out $(B)/signoff/rev2 -j $(THREADS) || status=1; \
	for check in check-floorplan check-vt-mix check-chains check-reset-x-netlist check-scan clocks; do \
		$(MAKE) $(REV2_CHECKS) $$check || status=1; \
	done; \
	$(MAKE) eco-diff || status=1; \
	$(MAKE) near-limit NEAR_LIMIT_LAYOUTS=rev2:rev2 || status=1; \
	$(MAKE) rev2-views || status=1; \
	exit $$status

# hand-off views of revision 2, read back and compared with flat timing
rev2-views:
	$(MAKE) VIEWS_FROM=$(REV2) VIEWS=$(B)/views_rev2 VIEWS_PARASITICS=$(B)/signoff/rev2/parasitics views views-compare
