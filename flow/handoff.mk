# ============================================================================
# handoff.mk
# Integrator's view sets of the partition and the top
# ============================================================================

# Included from the Makefile after its other fragments, whose PART_ECO,
# TOP_ECO, PART_MACROS and TOP_MACROS it uses.

.PHONY: handoff

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# The final databases and sign-off's extraction. Any of them may point at a
# copy, e.g. HANDOFF_PART_DB=build/copy/pol_part.
HANDOFF_DIR          ?= build/handoff
HANDOFF_PART_DB      ?= $(PART_ECO)
HANDOFF_TOP_DB       ?= $(TOP_ECO)
HANDOFF_PART_SIGNOFF ?= build/signoff/pol_part
HANDOFF_TOP_SIGNOFF  ?= build/signoff/nith_pol

HANDOFF_LEVELS  := pol_part nith_pol
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES   := func scan mbist
handoff_comma   := ,

handoff_db_pol_part      = $(HANDOFF_PART_DB)
handoff_db_nith_pol      = $(HANDOFF_TOP_DB)
handoff_signoff_pol_part = $(HANDOFF_PART_SIGNOFF)
handoff_signoff_nith_pol = $(HANDOFF_TOP_SIGNOFF)
handoff_srams_pol_part   = $(subst $(handoff_comma), ,$(PART_MACROS))
handoff_srams_nith_pol   = $(filter-out pol_part,$(subst $(handoff_comma), ,$(TOP_MACROS)))
handoff_blocks_nith_pol  = pol_part

# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------
HANDOFF_KIT  := $(FLOW_HOME)/platforms/$(PLATFORM)
HANDOFF_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

cell_pvt_slow := slow_1p08V_125C
cell_pvt_typ  := typ_1p20V_25C
cell_pvt_fast := fast_1p32V_m40C
sram_pvt_slow := slow_1p08V_125C
sram_pvt_typ  := typ_1p20V_25C
sram_pvt_fast := fast_1p32V_m55C

# $(1): level, $(2): corner. The top reads the partition from its own set.
handoff_libs = $(HANDOFF_KIT)/lib/sg13g2_stdcell_$(cell_pvt_$(2)).lib \
  $(foreach sram,$(handoff_srams_$(1)),$(HANDOFF_SRAM)/lib/$(sram)_$(sram_pvt_$(2)).lib) \
  $(foreach block,$(handoff_blocks_$(1)),$(HANDOFF_DIR)/$(block)/$(block)_$(2).lib)
handoff_lefs = $(HANDOFF_KIT)/lef/sg13g2_tech.lef $(HANDOFF_KIT)/lef/sg13g2_stdcell.lef \
  $(foreach sram,$(handoff_srams_$(1)),$(HANDOFF_SRAM)/lef/$(sram).lef) \
  $(foreach block,$(handoff_blocks_$(1)),$(HANDOFF_DIR)/$(block)/$(block).lef)

handoff_env = HANDOFF_LEVEL=$(1) HANDOFF_OUT=$(HANDOFF_DIR)/$(1) HANDOFF_LOGS=$(HANDOFF_DIR)/logs/$(1) \
  HANDOFF_ODB=$(handoff_db_$(1))/6_final.odb HANDOFF_LEFS="$(call handoff_lefs,$(1))" \
  $(foreach corner,$(HANDOFF_CORNERS),HANDOFF_LIBS_$(corner)="$(call handoff_libs,$(1),$(corner))" \
    HANDOFF_SPEF_$(corner)=$(HANDOFF_DIR)/$(1)/$(1)_$(corner).spef)

# $(1): level, $(2): script, $(3): log name, $(4): further settings. The
# settings common to every session are left out of the echoed line.
handoff_run = @echo '$(strip $(4) openroad scripts/handoff/$(2)) > $(HANDOFF_DIR)/logs/$(1)/$(3).log'; \
  $(call handoff_env,$(1)) $(4) openroad -no_splash -exit scripts/handoff/$(2) \
  > $(HANDOFF_DIR)/logs/$(1)/$(3).log || { tail -n 5 $(HANDOFF_DIR)/logs/$(1)/$(3).log; exit 1; }

handoff_files = $(addprefix $(HANDOFF_DIR)/$(1)/$(1),.gds .lef .v _pg.v _pins.txt \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))

# ----------------------------------------------------------------------------
# Views of one level
# ----------------------------------------------------------------------------
# Each Liberty corner has an openroad session of its own. With several
# corners loaded, the fast view would get the slow corner's clock-to-output.
define handoff_rules
$(HANDOFF_DIR)/$(1)/$(1).gds: $(handoff_db_$(1))/6_final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(addprefix $(HANDOFF_DIR)/$(1)/$(1),.lef _pins.txt .v _pg.v) &: $(handoff_db_$(1))/6_final.odb \
	scripts/handoff/abstract.tcl
	@mkdir -p $(HANDOFF_DIR)/$(1) $(HANDOFF_DIR)/logs/$(1)
	$(call handoff_run,$(1),abstract.tcl,abstract)

$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(1)_$(corner).spef) &: \
	$(foreach corner,$(HANDOFF_CORNERS),$(handoff_signoff_$(1))/parasitics/$(cell_pvt_$(corner)).spef)
	@mkdir -p $(HANDOFF_DIR)/$(1)
	$(foreach corner,$(HANDOFF_CORNERS),cp $(handoff_signoff_$(1))/parasitics/$(cell_pvt_$(corner)).spef \
	  $(HANDOFF_DIR)/$(1)/$(1)_$(corner).spef;)

$(HANDOFF_DIR)/$(1)/$(1)_%.lib: $(HANDOFF_DIR)/$(1)/$(1)_%.spef $(handoff_db_$(1))/6_final.odb \
	constraints/$(1)/func.sdc scripts/handoff/load.tcl scripts/handoff/liberty.tcl scripts/view_derates.tcl \
	$(foreach block,$(handoff_blocks_$(1)),$(HANDOFF_DIR)/$(block)/$(block)_%.lib)
	@mkdir -p $(HANDOFF_DIR)/logs/$(1)
	$(call handoff_run,$(1),liberty.tcl,liberty_$$*,HANDOFF_CORNERS=$$* HANDOFF_SDC=constraints/$(1)/func.sdc)

$(HANDOFF_DIR)/$(1)/$(1)_%.sdc: constraints/$(1)/%.sdc $(handoff_db_$(1))/6_final.odb \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(1)_$(corner).spef \
	  $(foreach block,$(handoff_blocks_$(1)),$(HANDOFF_DIR)/$(block)/$(block)_$(corner).lib)) \
	scripts/handoff/load.tcl scripts/handoff/constraints.tcl
	@mkdir -p $(HANDOFF_DIR)/logs/$(1)
	$(call handoff_run,$(1),constraints.tcl,constraints_$$*,HANDOFF_CORNERS="$(HANDOFF_CORNERS)" \
	  HANDOFF_MODE=$$* HANDOFF_SDC=$$<)

# Each mode's SDC is read again in a fresh session, with the set's own
# views and the kit's cells only
$(HANDOFF_DIR)/logs/$(1)/readback_%.log: $(call handoff_files,$(1)) \
	$(foreach block,$(handoff_blocks_$(1)),$(call handoff_files,$(block))) scripts/handoff/readback.tcl
	$(call handoff_run,$(1),readback.tcl,readback_$$*.new,HANDOFF_MODE=$$*)
	mv $$(basename $$@).new.log $$@
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_rules,$(level))))

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------
handoff: $(foreach level,$(HANDOFF_LEVELS),$(call handoff_files,$(level)) \
	$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/logs/$(level)/readback_$(mode).log))
	$(PYTHON) scripts/handoff/check_handoff.py $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_LEVELS))
