.PHONY: handoff handoff-correlation

# hand-off views of both revisions of the top, each from its own routed database and the partition
# that it was built on
HANDOFF_DIR ?= build/handoff
HANDOFF_BASE_DIR ?= $(BASE_DIR)
HANDOFF_ECO_DIR ?= $(ECO_DIR)
HANDOFF_PARTITION_DIR ?= $(PARTITION_DIR)
HANDOFF_ECO_PARTITION_DIR ?= $(HANDOFF_PARTITION_DIR)
HANDOFF_REVISIONS ?= txs_top txs_top_eco

handoff_source_txs_top = $(HANDOFF_BASE_DIR)
handoff_source_txs_top_eco = $(HANDOFF_ECO_DIR)
handoff_partition_txs_top = $(HANDOFF_PARTITION_DIR)
handoff_partition_txs_top_eco = $(HANDOFF_ECO_PARTITION_DIR)
handoff_modes_txs_top = func shift
handoff_modes_txs_top_eco = func_eco shift_eco

# kit, SRAM and partition views of one corner, for a session with that corner alone
handoff_libs = $(call cell_libs,$(2)) $(LIB_DIR)/fakeram7_256x256.lib $(handoff_partition_$(1))/txs_stream_$(2).lib

# Each view is written again when its key changes: the content of the scripts, the constraints and
# the partition's view, the corner's libraries, and the content of the revision's routed database and
# extraction; file dates are not looked at. Keys are worked out only for a goal that needs them.
handoff_goals = $(filter handoff handoff-correlation $(HANDOFF_DIR)/%,$(MAKECMDGOALS))
handoff_key = $(if $(handoff_goals),$(shell $(STAGE_KEY) $(1) $(2) check $(3) -- $(4)))
handoff_stale = $(if $(filter stale,$(word 2,$(1))),FORCE)

# timing view of one revision at one corner, written from the revision's functional constraints by
# the top's own view script, which counts the clock arcs from the transition of the constraints'
# driving cell at the clock pins
define handoff_view
handoff_items_$(1)_$(2) = script:flow/handoff_views.tcl file:$(CONSTRAINTS_DIR)/txs_top.$(firstword $(handoff_modes_$(1))).sdc \
  input:/opt/signoff/sdc.tcl $$(call quote,set:CORNER_LIBS=$$(call cell_libs,$(2)) $(LIB_DIR)/fakeram7_256x256.lib) \
  input:$(handoff_partition_$(1))/txs_stream_$(2).lib input:$(handoff_source_$(1))/final.odb \
  input:$(handoff_source_$(1))/final.spef
handoff_state_$(1)_$(2) := $$(call handoff_key,$(1)_$(2),$(HANDOFF_DIR)/work/$(1)_$(2).key,$(HANDOFF_DIR)/$(1)/$(1)_$(2).lib,\
  $$(handoff_items_$(1)_$(2)))
$(HANDOFF_DIR)/$(1)/$(1)_$(2).lib: $$(call handoff_stale,$$(handoff_state_$(1)_$(2)))
	@echo "handoff: $(1) timing view at $(2)"
	@mkdir -p $(HANDOFF_DIR)/$(1) $(HANDOFF_DIR)/work/$(1)_$(2)
	@rm -f $(HANDOFF_DIR)/work/$(1)_$(2).key
	@env DESIGN=txs_top DB=$(handoff_source_$(1))/final.odb SPEF=$(handoff_source_$(1))/final.spef \
	  WORK_DIR=$(HANDOFF_DIR)/work/$(1)_$(2) CORNER=$(2) SDC=$(CONSTRAINTS_DIR)/txs_top.$(firstword $(handoff_modes_$(1))).sdc \
	  CORNER_LIBS="$(call handoff_libs,$(1),$(2))" $(OPENROAD) flow/handoff_views.tcl > $(HANDOFF_DIR)/work/$(1)_$(2)/views.log 2>&1 || \
	  { tail -20 $(HANDOFF_DIR)/work/$(1)_$(2)/views.log; exit 1; }
	@cp $(HANDOFF_DIR)/work/$(1)_$(2)/txs_top_$(2).lib $$@
	@$(STAGE_KEY) $(1)_$(2) $(HANDOFF_DIR)/work/$(1)_$(2).key record $$(word 1,$$(handoff_state_$(1)_$(2))) -- \
	  $$(handoff_items_$(1)_$(2))
endef

# constraints of one revision in one mode at one corner, for tools without the sign-off helper: the
# clock arrivals that the port budgets count from are resolved as sign-off resolves them, from the
# revision's routed database and extraction with the partition's views, and written in as figures
define handoff_constraints
handoff_items_$(1)_$(2)_$(3) = script:flow/handoff_sdc.tcl file:$(CONSTRAINTS_DIR)/txs_top.$(3).sdc input:/opt/signoff/sdc.tcl \
  $$(call quote,set:CORNER_LIBS=$$(call cell_libs,$(2)) $(LIB_DIR)/fakeram7_256x256.lib) \
  input:$(handoff_partition_$(1))/txs_stream_$(2).lib input:$(handoff_source_$(1))/final.odb \
  input:$(handoff_source_$(1))/final.spef
handoff_state_$(1)_$(2)_$(3) := $$(call handoff_key,$(1)_$(2)_$(3),$(HANDOFF_DIR)/work/$(1)_$(2)_$(3).key,\
  $(HANDOFF_DIR)/$(1)/txs_top_$(2).$(3).sdc,$$(handoff_items_$(1)_$(2)_$(3)))
$(HANDOFF_DIR)/$(1)/txs_top_$(2).$(3).sdc: $$(call handoff_stale,$$(handoff_state_$(1)_$(2)_$(3)))
	@echo "handoff: $(1) constraints of $(3) at $(2)"
	@mkdir -p $(HANDOFF_DIR)/$(1) $(HANDOFF_DIR)/work
	@rm -f $(HANDOFF_DIR)/work/$(1)_$(2)_$(3).key $(HANDOFF_DIR)/$(1)/txs_top.$(3).sdc
	@env REVISION=$(1) TOP_BUILD=$(handoff_source_$(1)) PARTITION_BUILD=$(handoff_partition_$(1)) CORNER=$(2) \
	  CORNER_LIBS="$(call handoff_libs,$(1),$(2))" MODE_SDC=$(CONSTRAINTS_DIR)/txs_top.$(3).sdc OUTPUT=$$@ \
	  $(OPENROAD) flow/handoff_sdc.tcl > $(HANDOFF_DIR)/work/$(1)_$(2)_$(3)_sdc.log 2>&1 || \
	  { tail -20 $(HANDOFF_DIR)/work/$(1)_$(2)_$(3)_sdc.log; exit 1; }
	@$(STAGE_KEY) $(1)_$(2)_$(3) $(HANDOFF_DIR)/work/$(1)_$(2)_$(3).key record $$(word 1,$$(handoff_state_$(1)_$(2)_$(3))) -- \
	  $$(handoff_items_$(1)_$(2)_$(3))
endef

# the other views of one revision, and the list of them
define handoff_revision
$(foreach corner,SS FF,$(eval $(call handoff_view,$(1),$(corner))))
$(foreach corner,SS FF,$(foreach mode,$(handoff_modes_$(1)),$(eval $(call handoff_constraints,$(1),$(corner),$(mode)))))

handoff_items_$(1)_abstract = script:flow/handoff_abstract.tcl input:$(handoff_source_$(1))/final.odb
handoff_state_$(1)_abstract := $$(call handoff_key,$(1)_abstract,$(HANDOFF_DIR)/work/$(1)_abstract.key,\
  $(HANDOFF_DIR)/$(1)/$(1).lef $(HANDOFF_DIR)/$(1)/$(1).pins,$$(handoff_items_$(1)_abstract))
$(HANDOFF_DIR)/$(1)/$(1).lef $(HANDOFF_DIR)/$(1)/$(1).pins &: $$(call handoff_stale,$$(handoff_state_$(1)_abstract))
	@echo "handoff: $(1) abstract and pin order"
	@mkdir -p $(HANDOFF_DIR)/$(1) $(HANDOFF_DIR)/work
	@rm -f $(HANDOFF_DIR)/work/$(1)_abstract.key
	@env DB=$(handoff_source_$(1))/final.odb LEF=$(HANDOFF_DIR)/$(1)/$(1).lef PINS=$(HANDOFF_DIR)/$(1)/$(1).pins \
	  $(OPENROAD) flow/handoff_abstract.tcl > $(HANDOFF_DIR)/work/$(1)_abstract.log 2>&1 || \
	  { tail -20 $(HANDOFF_DIR)/work/$(1)_abstract.log; exit 1; }
	@$(STAGE_KEY) $(1)_abstract $(HANDOFF_DIR)/work/$(1)_abstract.key record $$(word 1,$$(handoff_state_$(1)_abstract)) -- \
	  $$(handoff_items_$(1)_abstract)

$(HANDOFF_DIR)/$(1)/$(1).gds: $(handoff_source_$(1))/final.gds
$(HANDOFF_DIR)/$(1)/$(1).v: $(handoff_source_$(1))/final.v
$(HANDOFF_DIR)/$(1)/txs_stream.v: $(handoff_partition_$(1))/final.v
$(foreach corner,SS FF,$(HANDOFF_DIR)/$(1)/$(1)_$(corner).spef): $(handoff_source_$(1))/final.spef
$(foreach corner,SS FF,$(HANDOFF_DIR)/$(1)/txs_stream_$(corner).spef): $(handoff_partition_$(1))/final.spef

handoff_copies_$(1) = $(1).gds $(1).v txs_stream.v $(1)_SS.spef $(1)_FF.spef txs_stream_SS.spef txs_stream_FF.spef
handoff_constraints_$(1) = $(foreach corner,SS FF,$(foreach mode,$(handoff_modes_$(1)),txs_top_$(corner).$(mode).sdc))
# copies are made whenever their content differs from the source's, whatever the dates
$$(addprefix $(HANDOFF_DIR)/$(1)/,$$(handoff_copies_$(1))): FORCE
	@mkdir -p $$(@D)
	@source=$$(firstword $$(filter-out FORCE,$$^)); cmp -s $$$$source $$@ || { echo "cp $$$$source $$@"; cp $$$$source $$@; }

$(HANDOFF_DIR)/$(1)/MANIFEST.txt: $(addprefix $(HANDOFF_DIR)/$(1)/,$(1).lef $(1).pins $(1)_SS.lib $(1)_FF.lib) \
  $$(addprefix $(HANDOFF_DIR)/$(1)/,$$(handoff_copies_$(1)) $$(handoff_constraints_$(1)))
	@{ echo "hand-off views of $(1) (module txs_top), written by make handoff from $(handoff_source_$(1)) and the"; \
	  echo "partition in $(handoff_partition_$(1)); file, bytes, MD5 and content"; echo; \
	  entry() { printf '%-26s %11s  %s  %s\n' "$$$$1" "$$$$(stat -c %s $$(@D)/$$$$1)" \
	    "$$$$(md5sum < $$(@D)/$$$$1 | cut -c1-32)" "$$$$2"; }; \
	  entry $(1).gds "GDS of the routed and filled layout, the four partitions included"; \
	  entry $(1).lef "LEF abstract: outline, signal pins, obstructions and the M7 supply straps"; \
	  entry $(1).pins "pin order along each edge, with direction, layer and place, read from the database"; \
	  entry $(1)_SS.lib "Liberty timing model at SS (0.63 V, 100 C), written with the SS libraries alone"; \
	  entry $(1)_FF.lib "Liberty timing model at FF, written with the FF libraries alone"; \
	  entry $(1).v "gate-level netlist of the top, the partitions as instances of txs_stream"; \
	  entry txs_stream.v "gate-level netlist of the partition txs_stream"; \
	  entry $(1)_SS.spef "parasitics of the top for SS: the one extraction with the kit's single RC rule set"; \
	  entry $(1)_FF.spef "parasitics of the top for FF: the same extraction as for SS, since the kit has no RC corners"; \
	  entry txs_stream_SS.spef "parasitics of txs_stream for SS, one copy serving all four instances"; \
	  entry txs_stream_FF.spef "parasitics of txs_stream for FF: the same extraction as for SS"; \
	  $(foreach corner,SS FF,$(foreach mode,$(handoff_modes_$(1)),entry txs_top_$(corner).$(mode).sdc \
	    "constraints of mode $(mode) at $(corner), the port budgets' clock arrivals written in (flow/handoff_sdc.tcl)";)) \
	} > $$@.new && mv $$@.new $$@
	@echo "handoff: $$@"
endef

$(foreach revision,txs_top txs_top_eco,$(eval $(call handoff_revision,$(revision))))

handoff: $(foreach revision,$(HANDOFF_REVISIONS),$(HANDOFF_DIR)/$(revision)/MANIFEST.txt)

# each revision's view against flat timing of its layout, port group by port group, at both corners
# in both modes
handoff_correlation = mkdir -p $(OWN_CHECKS); status=0; \
  $(foreach revision,$(HANDOFF_REVISIONS),env REVISION=$(revision) TOP_BUILD=$(handoff_source_$(revision)) \
    PARTITION_BUILD=$(handoff_partition_$(revision)) VIEWS=$(HANDOFF_DIR)/$(revision) SS_LIBS="$(call flat_libs,SS)" \
    FF_LIBS="$(call flat_libs,FF)" OUT=$(OWN_CHECKS)/handoff_correlation/$(revision) \
    $(STA) scripts/handoff_correlation.tcl || status=1;) \
  [ $$status -eq 0 ]

handoff-correlation: handoff
	@$(handoff_correlation)
