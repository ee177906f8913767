.PHONY: leakage leakage-gds leakage-signoff

# the swaps are timed on the parasitics that the sign-off run of the closed layout extracted
LEAKAGE_PARASITICS = $(foreach corner,SS TT FF,$(B)/signoff/full/parasitics/$(corner).spef)
LEAKAGE_CONSTRAINTS = $(FUNC_SDC) constraints/shift.sdc constraints/capture.sdc

$(B)/stamps/leakage: $(B)/final/$(TOP).def $(LEAKAGE_PARASITICS) FORCE
	$(call stamp,$(B)/final/$(TOP).odb $(LEAKAGE_PARASITICS) $(LEAKAGE_CONSTRAINTS) flow/setup.tcl flow/leakage.tcl \
		tools/tools.mk)

$(LEAKAGE_PARASITICS):
	@echo "$@ is missing: the leakage ECO needs the sign-off run of the closed layout (make signoff)"
	@exit 1

# swaps to a lower-leakage threshold voltage on the closed layout
leakage: $(B)/leakage/$(TOP).def
$(B)/leakage/$(TOP).def $(B)/leakage/$(TOP).odb $(B)/leakage/$(TOP).spef &: $(B)/stamps/leakage
	$(call layout,leakage)

leakage-gds: $(B)/leakage/$(TOP).gds
$(B)/leakage/$(TOP).gds: $(B)/leakage/$(TOP).def
	$(call merge_gds,leakage)

# sign-off of the ECO layout and the project's own checks on it, with the RVT floor of the recovery
# every check runs, and any miss fails the target; the command writes its figures to runs/signoff.csv
LEAKAGE_CHECKS = CHECK_DIR=$(B)/checks/leakage CHECK_DEF=$(B)/leakage/$(TOP).def \
	CHECK_NETLIST=$(B)/leakage/$(TOP).v VT_MIX_FLAGS="--max-slvt 28 --min-rvt 30" CLOCK_LAYOUT=leakage
leakage-signoff: $(B)/leakage/$(TOP).gds
	status=0; \
	$(SIGNOFF_LOCK) signoff run signoff/$(CONFIG)_leakage.toml $(SIGNOFF_FLAGS) --out $(B)/signoff/leakage -j $(THREADS) || status=1; \
	for check in check-floorplan check-vt-mix check-chains check-reset-x-netlist check-scan clocks; do \
		$(MAKE) $(LEAKAGE_CHECKS) $$check || status=1; \
	done; \
	exit $$status
