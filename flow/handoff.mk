# Hand-off views of both levels, from the final databases of one build

HANDOFF ?= $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_THREADS ?= 4
HANDOFF_LEVELS ?= psi_lane psi_top

# The flow's databases and views are read as they stand and are no
# prerequisites, since make would otherwise run the stages' stamps and
# rebuild whatever they find changed. Views made here are remade when the
# content of what they are made from changes. A missing database leaves its
# views missing, which the manifest's check reports with the rest.
handoff_build = $(if $(filter psi_lane,$(1)),$(LANE_BUILD),$(TOP_BUILD))

# netlists with supply pins
HANDOFF_NETLISTS := $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/$(level)_power.v)
.SECONDARY: $(foreach level,psi_lane psi_top,$(HANDOFF_WORK)/$(level)_power.hash)

$(HANDOFF_WORK)/%_power.hash: FORCE
	@flow/common/stamp.sh $@ '' $(call handoff_build,$*)/6_final.odb flow/handoff/netlist.tcl 2> /dev/null

$(HANDOFF)/%_power.v: $(HANDOFF_WORK)/%_power.hash
	@mkdir -p $(HANDOFF_WORK)/logs
	@if [ -f $(call handoff_build,$*)/6_final.odb ]; then \
	  echo "$*: netlist with supply pins"; \
	  HANDOFF_DB=$(call handoff_build,$*)/6_final.odb HANDOFF_NETLIST=$@ \
	    openroad -exit -no_init -threads 1 -log $(HANDOFF_WORK)/logs/$*_power.log flow/handoff/netlist.tcl > /dev/null \
	    || { tail -n 20 $(HANDOFF_WORK)/logs/$*_power.log; exit 1; }; \
	else echo "$*: no final database, so no netlist with supply pins"; rm -f $@; fi

# top abstract: LEF and Liberty, one corner a session
HANDOFF_CORNERS := slow typical fast
HANDOFF_TOP_VIEWS := $(HANDOFF)/psi_top.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/psi_top_$(corner).lib)
HANDOFF_UNPACKED := $(foreach corner,SS TT FF,$(call kit_logic_liberty,$(corner),$(HANDOFF_WORK),$(FLAVOURS)))
handoff_liberty = $(call kit_liberty,$(1),$(HANDOFF_WORK)) $(LANE_BUILD)/psi_lane_$(2).lib

$(eval $(call unpack_liberty,$(HANDOFF_WORK)))

HANDOFF_TOP_ENV = \
    $(TOP_KIT_ENV) \
    NUM_CORES=$(HANDOFF_THREADS) \
    VIEW_DIR=$(HANDOFF) \
    SLOW_LIBERTY="$(call handoff_liberty,SS,slow)" \
    TYPICAL_LIBERTY="$(call handoff_liberty,TT,typical)" \
    FAST_LIBERTY="$(call handoff_liberty,FF,fast)"

$(HANDOFF_WORK)/psi_top_views.hash: FORCE
	@flow/common/stamp.sh $@ '$(HANDOFF_TOP_ENV)' $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.spef \
	    $(foreach corner,$(HANDOFF_CORNERS),$(LANE_BUILD)/psi_lane_$(corner).lib) \
	    flow/top/abstract.tcl flow/common/checkpoint.tcl $(TOP_SDC) 2> /dev/null

$(HANDOFF)/psi_top_%.lib: $(HANDOFF_WORK)/psi_top_views.hash | $(HANDOFF_UNPACKED)
	@mkdir -p $(HANDOFF_WORK)/logs
	@if [ -f $(TOP_BUILD)/6_final.odb ]; then \
	  echo "psi_top: abstract at $*"; \
	  env $(HANDOFF_TOP_ENV) VIEW_CORNER=$* \
	    openroad -exit -no_init -threads $(HANDOFF_THREADS) -log $(HANDOFF_WORK)/logs/psi_top_$*.log flow/top/abstract.tcl > /dev/null \
	    || { tail -n 20 $(HANDOFF_WORK)/logs/psi_top_$*.log; exit 1; }; \
	else echo "psi_top: no final database, so no abstract at $*"; rm -f $@; fi

$(HANDOFF)/psi_top.lef: $(HANDOFF)/psi_top_typical.lib

# constraints resolved at SS, one session at a time
# The committed SDC needs the sign-off tool's library to place the port
# budgets against a register of the routed tree, so the hand-off has the
# constraints as a session on the final database writes them back.
HANDOFF_MODES := func shift
HANDOFF_SDC_THREADS ?= 2
HANDOFF_SDC := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(level)_$(mode).sdc))
handoff_lane_liberty = $(if $(filter psi_top,$(1)),$(LANE_BUILD)/psi_lane_slow.lib)

handoff_sdc_env = \
    $(if $(filter psi_lane,$(1)),$(LANE_KIT_ENV),$(TOP_KIT_ENV)) \
    NUM_CORES=$(HANDOFF_SDC_THREADS) \
    SLOW_LIBERTY="$(call kit_liberty,SS,$(HANDOFF_WORK)) $(call handoff_lane_liberty,$(1))"

define handoff_sdc
$(HANDOFF_WORK)/$(1)_$(2)_sdc.hash: FORCE
	@flow/common/stamp.sh $$@ '$$(call handoff_sdc_env,$(1))' \
	    $(call handoff_build,$(1))/6_final.odb $(call handoff_build,$(1))/6_final.spef $(call handoff_lane_liberty,$(1)) \
	    $(wildcard constraints/$(1)/*.sdc) /opt/signoff/sdc.tcl flow/handoff/sdc.tcl flow/common/checkpoint.tcl 2> /dev/null

$(HANDOFF)/$(1)_$(2).sdc: $(HANDOFF_WORK)/$(1)_$(2)_sdc.hash | $(call kit_logic_liberty,SS,$(HANDOFF_WORK),$(FLAVOURS))
	@mkdir -p $(HANDOFF_WORK)/logs
	@if [ -f $(call handoff_build,$(1))/6_final.odb ]; then \
	  echo "$(1): $(2) constraints resolved at SS"; \
	  env $$(call handoff_sdc_env,$(1)) HANDOFF_SDC=constraints/$(1)/$(2).sdc HANDOFF_RESOLVED=$$@ \
	    openroad -exit -no_init -threads $(HANDOFF_SDC_THREADS) -log $(HANDOFF_WORK)/logs/$(1)_$(2)_sdc.log flow/handoff/sdc.tcl > /dev/null \
	    || { tail -n 20 $(HANDOFF_WORK)/logs/$(1)_$(2)_sdc.log; exit 1; }; \
	else echo "$(1): no final database, so no $(2) constraints"; rm -f $$@; fi
endef

$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc,$(level),$(mode)))))

# Each session waits for the one before it under make -j.
handoff_serial = $(if $(word 2,$(1)),$(eval $(word 2,$(1)): | $(word 1,$(1)))$(call handoff_serial,$(wordlist 2,$(words $(1)),$(1))))
$(call handoff_serial,$(HANDOFF_SDC))

# copies, runs and manifest
HANDOFF_MADE := $(HANDOFF_NETLISTS) $(if $(filter psi_top,$(HANDOFF_LEVELS)),$(HANDOFF_TOP_VIEWS)) $(HANDOFF_SDC)

.PHONY: handoff
handoff: $(HANDOFF_MADE)
	$(PYTHON_EXE) flow/handoff/handoff.py --levels "$(HANDOFF_LEVELS)" --handoff $(HANDOFF) \
	    --lane-build $(LANE_BUILD) --top-build $(TOP_BUILD) --top-lane-views $(TOP_LANE_DIR) --modes "$(HANDOFF_MODES)"
