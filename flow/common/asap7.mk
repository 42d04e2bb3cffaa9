# ASAP7 kit files for every level, read in place except the compressed Liberty
ifndef ASAP7_KIT

ASAP7_KIT := $(FLOW_HOME)/platforms/asap7
KIT_LIBERTY := $(ASAP7_KIT)/lib/NLDM

TECH_LEF := $(ASAP7_KIT)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(ASAP7_KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(ASAP7_KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
CELL_GDS := $(ASAP7_KIT)/gds/asap7sc7p5t_28_L_220121a.gds $(ASAP7_KIT)/gds/asap7sc7p5t_28_SL_220121a.gds
KLAYOUT_TECH := $(ASAP7_KIT)/KLayout/asap7.lyt
RCX_RULES := $(ASAP7_KIT)/rcx_patterns.rules
RC_SETTINGS := $(ASAP7_KIT)/setRC.tcl

# LVT is the main flavour and SLVT serves the critical paths
FLAVOURS := LVT SLVT

# Liberty of one corner (SS, TT or FF): the logic groups are unpacked into
# the level's build folder, the flip-flops are read in place.
kit_logic_liberty = $(foreach flavour,$(3), \
    $(2)/lib/asap7sc7p5t_AO_$(flavour)_$(1)_nldm_211120.lib \
    $(2)/lib/asap7sc7p5t_INVBUF_$(flavour)_$(1)_nldm_220122.lib \
    $(2)/lib/asap7sc7p5t_OA_$(flavour)_$(1)_nldm_211120.lib \
    $(2)/lib/asap7sc7p5t_SIMPLE_$(flavour)_$(1)_nldm_211120.lib)
kit_flop_liberty = $(foreach flavour,$(2),$(KIT_LIBERTY)/asap7sc7p5t_SEQ_$(flavour)_$(1)_nldm_220123.lib)
kit_liberty = $(strip $(call kit_logic_liberty,$(1),$(2),$(FLAVOURS)) $(call kit_flop_liberty,$(1),$(FLAVOURS)))

define unpack_liberty
$(1)/lib/%.lib: $(KIT_LIBERTY)/%.lib.gz
	@mkdir -p $$(@D)
	gunzip -c $$< > $$@
endef

endif
