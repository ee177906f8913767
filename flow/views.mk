.PHONY: views views-compare views-compare-bad
.SECONDEXPANSION:

# hand-off views of the delivered layout
VIEWS_FROM ?= $(B)/leakage
VIEWS = $(B)/views
VIEWS_WORK = $(VIEWS)/work
TIMER = sta -no_init -no_splash -threads $(THREADS) -exit

VIEW_FILES = $(VIEWS)/$(TOP).gds $(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP).v \
	$(foreach corner,$(CORNERS),$(VIEWS)/$(TOP)_$(corner).lib $(VIEWS)/$(TOP)_$(corner).spef) \
	$(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(VIEWS)/$(TOP)_$(mode)_$(corner).sdc))
VIEW_CHECKS = $(foreach corner,$(CORNERS),$(VIEWS_WORK)/read_abstract_$(corner).rpt) \
	$(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(VIEWS_WORK)/read_$(mode)_$(corner).rpt))

.SECONDARY: $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(VIEWS_WORK)/arrival_$(mode)_$(corner).txt)) \
	$(foreach corner,$(CORNERS),$(VIEWS_WORK)/model_$(corner).sdc)

views: $(VIEW_FILES) $(VIEW_CHECKS)
	cat $(VIEW_CHECKS) | grep -v "^PASS"
	! grep -h "^FAIL" $(VIEW_CHECKS)

# one layout tool session, logged under work
define view_session
	mkdir -p $(VIEWS_WORK)
	VIEWS_FROM=$(VIEWS_FROM) VIEWS=$(VIEWS) $(2) $(MEASURE) -log $(VIEWS_WORK)/$(1).log $(or $(4),flow/views_$(3).tcl) > /dev/null \
		|| { tail -20 $(VIEWS_WORK)/$(1).log; exit 1; }
endef

$(VIEWS)/$(TOP).gds: $(VIEWS_FROM)/$(TOP).gds
	mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP).v &: $(VIEWS_FROM)/$(TOP).odb flow/views_abstract.tcl
	$(call view_session,abstract,,abstract)

# parasitics as the sign-off run of the delivered layout extracted them, so that the views time as it did
VIEWS_PARASITICS ?= $(B)/signoff/leakage/parasitics
$(VIEWS)/$(TOP)_%.spef: $(VIEWS_PARASITICS)/%.spef
	mkdir -p $(VIEWS)
	cp $< $@

# clock arrival at the reference register, by mode and corner
$(VIEWS_WORK)/arrival_%.txt: $(VIEWS_FROM)/$(TOP).odb $(VIEWS)/$(TOP)_$$(lastword $$(subst _, ,$$*)).spef \
		$$(call mode_sdc,$$(firstword $$(subst _, ,$$*))) flow/views_arrival.tcl flow/views_liberty.tcl
	$(call view_session,arrival_$*,VIEWS_MODE=$(firstword $(subst _, ,$*)) VIEWS_CORNER=$(lastword $(subst _, ,$*)) \
		VIEWS_MODE_SDC=$(call mode_sdc,$(firstword $(subst _, ,$*))) VIEWS_ARRIVAL=$@,arrival)

# stand-alone constraints, with the arrival written out
$(VIEWS)/$(TOP)_%.sdc: $$(call mode_sdc,$$(firstword $$(subst _, ,$$*))) $(VIEWS_WORK)/arrival_%.txt flow/views_sdc.tcl
	tclsh flow/views_sdc.tcl $< $(VIEWS_WORK)/arrival_$*.txt $(lastword $(subst _, ,$*)) $@

# timing models from the func constraints without the driving cell, which the model would count into every arc
$(VIEWS_WORK)/model_%.sdc: $(FUNC_SDC) $(VIEWS_WORK)/arrival_func_%.txt flow/views_sdc.tcl
	tclsh flow/views_sdc.tcl $< $(VIEWS_WORK)/arrival_func_$*.txt $* $@ -no_driving_cell

# a layout tool that times gates otherwise than sign-off does is set to its way by a script that sources views_model.tcl
VIEWS_MODEL_SCRIPT ?= flow/views_model.tcl
$(VIEWS)/$(TOP)_%.lib: $(VIEWS_FROM)/$(TOP).odb $(VIEWS)/$(TOP)_%.spef $(VIEWS_WORK)/model_%.sdc \
		flow/views_model.tcl $(VIEWS_MODEL_SCRIPT) flow/views_liberty.tcl
	$(call view_session,model_$*,VIEWS_CORNER=$* VIEWS_SDC=$(VIEWS_WORK)/model_$*.sdc,model,$(VIEWS_MODEL_SCRIPT))

# read-back, each view in a fresh session
$(VIEWS_WORK)/read_abstract_%.rpt: $(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP)_%.lib $(VIEWS)/$(TOP).v flow/views_read_abstract.tcl
	rm -f $@
	$(call view_session,read_abstract_$*,VIEWS_CORNER=$* VIEWS_REPORT=$@,read_abstract)
	grep -q "^PASS" $@

$(VIEWS_WORK)/read_%.rpt: $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP)_$$(lastword $$(subst _, ,$$*)).spef $(VIEWS)/$(TOP)_%.sdc \
		flow/views_read_timing.tcl flow/views_liberty.tcl
	rm -f $@
	VIEWS=$(VIEWS) VIEWS_MODE=$(firstword $(subst _, ,$*)) VIEWS_CORNER=$(lastword $(subst _, ,$*)) VIEWS_REPORT=$@ \
		$(TIMER) flow/views_read_timing.tcl > $(VIEWS_WORK)/read_$*.log 2>&1 || { tail -20 $(VIEWS_WORK)/read_$*.log; exit 1; }
	grep -q "^PASS" $@

# port slack of each timing view under a top against the flat netlist with its parasitics, one session a side
# and corner, both with the model's constraints
# a view may be optimistic by rounding alone, and pessimistic by no more than the setup uncertainty, which the
# top reserves for the clock and not for the model
VIEWS_OPTIMISM = 1
VIEWS_PESSIMISM = 27

# the resets are bounded by a delay that ignores clock latency, while a view's arc to a register counts from the
# clock pin, so under that bound the view's paths to registers gain the clock's latency; they are reported only
VIEWS_UNCOMPARED = rst_n presetn

COMPARE_REPORTS = $(foreach corner,$(CORNERS),$(VIEWS_WORK)/compare_$(corner).rpt)
.SECONDARY: $(foreach side,flat model,$(foreach corner,$(CORNERS),$(VIEWS_WORK)/slack_$(side)_$(corner).txt))

views-compare: $(COMPARE_REPORTS)
	cat $^

$(VIEWS_WORK)/slack_flat_%.txt: $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP)_%.spef $(VIEWS_WORK)/model_%.sdc \
		flow/views_port_slack.tcl flow/views_liberty.tcl
	rm -f $@
	VIEWS=$(VIEWS) VIEWS_CORNER=$* VIEWS_SIDE=flat VIEWS_TABLE=$@ $(TIMER) flow/views_port_slack.tcl \
		> $(VIEWS_WORK)/slack_flat_$*.log 2>&1 || { tail -20 $(VIEWS_WORK)/slack_flat_$*.log; exit 1; }
	test -s $@

$(VIEWS_WORK)/slack_model_%.txt: $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP)_%.lib $(VIEWS_WORK)/model_%.sdc flow/views_port_slack.tcl
	rm -f $@
	VIEWS=$(VIEWS) VIEWS_CORNER=$* VIEWS_SIDE=model VIEWS_TABLE=$@ $(TIMER) flow/views_port_slack.tcl \
		> $(VIEWS_WORK)/slack_model_$*.log 2>&1 || { tail -20 $(VIEWS_WORK)/slack_model_$*.log; exit 1; }
	test -s $@

$(VIEWS_WORK)/compare_%.rpt: $(VIEWS_WORK)/slack_flat_%.txt $(VIEWS_WORK)/slack_model_%.txt flow/views_compare.tcl
	tclsh flow/views_compare.tcl $(word 1,$^) $(word 2,$^) $(VIEWS_OPTIMISM) $(VIEWS_PESSIMISM) $@ \
		"$(VIEWS_UNCOMPARED)" > /dev/null \
		|| { grep FAIL $@ | head -20; exit 1; }

# the fast view against the slow flat timing must fail
views-compare-bad: $(VIEWS_WORK)/slack_flat_SS.txt $(VIEWS_WORK)/slack_model_FF.txt
	! tclsh flow/views_compare.tcl $^ $(VIEWS_OPTIMISM) $(VIEWS_PESSIMISM) $(VIEWS_WORK)/compare_bad.rpt \
		"$(VIEWS_UNCOMPARED)" > /dev/null
	grep -c "^FAIL .* ps in the view, [+-]" $(VIEWS_WORK)/compare_bad.rpt
