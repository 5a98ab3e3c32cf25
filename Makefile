# =============================================================================
# Makefile                     Synthesis and placement of vrx_tile and vrx_slice
# =============================================================================

SHELL     := /bin/bash
PYTHON    ?= python3
NUM_CORES ?= 4
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT  ?= /opt/pdk
export NUM_CORES FLOW_HOME PDK_ROOT

# PLAN names a plan beside the released one: the settings in $(PLAN).cfg of
# each level come last in every stage and override the stage's own, and the
# tile's pin view is views/vrx_tile_$(PLAN).pins.
PLAN          ?=
TILE_PIN_VIEW := views/vrx_tile$(if $(PLAN),_$(PLAN)).pins

# Stages are kept or redone by the content of their inputs, never by dates,
# so every stage target is forced and its stamp decides. The thread count
# reaches the tools through the environment, so that it changes no stamp.
STAMP    := $(PYTHON) flow/stamp.py
RUN      := flow/run.sh
OPENROAD := openroad -no_init -no_splash -exit
ODB_PY   := openroad -python -no_splash -exit
SRAM     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
FLOW_TCL := flow/common.tcl flow/settings.tcl

design_list = $(shell $(PYTHON) flow/design_files.py $(1) $(2))

.PHONY: FORCE
FORCE:

# -----------------------------------------------------------------------------
# Levels
# -----------------------------------------------------------------------------
TILE_JSON       ?= designs/vrx_tile.json
TILE_MACRO_LEFS :=
TILE_SLOW_LIBS  :=
TILE_FAST_LIBS  :=
TILE_SYNTH_LIBS :=

SLICE_JSON      ?= design.json

# A plan's RTL changes are a patch, flow/vrx_slice/$(PLAN)_rtl.patch, which
# make applies to copies of the design's files in build/$(PLAN)_rtl. The
# top is then built from the copies, and $(PLAN)-bench signs off their
# design and bench steps.
PLAN_RTL_PATCH := $(if $(PLAN),$(wildcard flow/vrx_slice/$(PLAN)_rtl.patch))
SLICE_TOML := signoff/vrx_slice.toml
ifneq ($(PLAN_RTL_PATCH),)
PLAN_RTL   := build/$(PLAN)_rtl
SLICE_JSON := $(PLAN_RTL)/design.json
# The top's sign-off reads the copies too.
SLICE_TOML := $(PLAN_RTL)/vrx_slice.toml

$(PLAN_RTL)/design.json: FORCE
	@$(STAMP) $@.stamp --out $@ $(PLAN_RTL)/vrx_slice.toml \
	  --in design.json $(PLAN_RTL_PATCH) $(call design_list,design.json,files) flow/plan_rtl.py signoff/vrx_slice.toml \
	  --cmd "$(PYTHON) flow/plan_rtl.py design.json $(PLAN_RTL_PATCH) $(PLAN_RTL) signoff/vrx_slice.toml"

.PHONY: $(PLAN)-bench
$(PLAN)-bench: $(PLAN_RTL)/design.json
	signoff run $(PLAN_RTL)/vrx_slice.toml --only design,bench --out $(SIGNOFF_OUT)/vrx_slice.$(PLAN)
endif
SLICE_RAMS      := RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
TILE_VIEWS      := build/vrx_tile/views
SLICE_MACRO_LEFS = $(SLICE_RAMS:%=$(SRAM)/lef/%.lef) $(TILE_VIEWS)/vrx_tile.lef
SLICE_SLOW_LIBS  = $(SLICE_RAMS:%=$(SRAM)/lib/%_slow_1p08V_125C.lib) $(TILE_VIEWS)/vrx_tile_slow.lib
SLICE_FAST_LIBS  = $(SLICE_RAMS:%=$(SRAM)/lib/%_fast_1p32V_m55C.lib) $(TILE_VIEWS)/vrx_tile_fast.lib
SLICE_SYNTH_LIBS = $(SLICE_RAMS:%=$(SRAM)/lib/%_slow_1p08V_125C.lib)

# -----------------------------------------------------------------------------
# Stages of one level: $(1) short name, $(2) design, $(3) prefix of its lists
# -----------------------------------------------------------------------------
define level_stages
$(1)_DIR  := build/$(2)
$(1)_CFG  := flow/$(2)
$(1)_PLAN_CFG  := $$(if $$(PLAN),$$($(1)_CFG)/$$(PLAN).cfg)
$(1)_RTL   = $$(call design_list,$$($(3)_JSON),files)
$(1)_INC   = $$(call design_list,$$($(3)_JSON),inc)
$(1)_DEFS  = $$(call design_list,$$($(3)_JSON),defines)
$(1)_BASE  = LEVEL=$(2) BUILD_DIR=$$($(1)_DIR) LEVEL_DIR=$$($(1)_CFG) SDC_FILE=constraints/$(2).func.sdc
$(1)_ENV   = $$($(1)_BASE) \
             MACRO_LEFS='$$($(3)_MACRO_LEFS)' MACRO_SLOW_LIBS='$$($(3)_SLOW_LIBS)' MACRO_FAST_LIBS='$$($(3)_FAST_LIBS)'
$(1)_VIEWS = $$($(3)_MACRO_LEFS) $$($(3)_SLOW_LIBS) $$($(3)_FAST_LIBS)

.PHONY: $(1)-synth $(1)-floorplan $(1)-gplace $(1)-scan $(1)-place
$(1)-synth:     $$($(1)_DIR)/1_synth.v
$(1)-floorplan: $$($(1)_DIR)/2_floorplan.odb
$(1)-gplace:    $$($(1)_DIR)/3_gplace.odb
$(1)-scan:      $$($(1)_DIR)/3_scan.odb
$(1)-place:     $$($(1)_DIR)/4_place.odb

$$($(1)_DIR)/1_synth.v: $$($(3)_JSON) FORCE
	@$$(STAMP) $$@.stamp --out $$@ \
	  --in $$($(3)_JSON) $$($(1)_RTL) flow/synth.tcl flow/settings.tcl flow/abc.script $$($(1)_CFG)/synth.cfg \
	       $$($(3)_SYNTH_LIBS) \
	  --cmd "$$($(1)_BASE) MACRO_SLOW_LIBS='$$($(3)_SYNTH_LIBS)' SETTINGS=$$($(1)_CFG)/synth.cfg NETLIST=$$@ \
	         RTL_FILES='$$($(1)_RTL)' RTL_INCLUDES='$$($(1)_INC)' RTL_DEFINES='$$($(1)_DEFS)' \
	         $$(RUN) $$($(1)_DIR)/logs/1_synth.log yosys -c flow/synth.tcl"

$$($(1)_DIR)/2_floorplan.odb: $$($(1)_DIR)/1_synth.v $(1)-views FORCE
	@$$(STAMP) $$@.stamp --out $$@ $$($(1)_DIR)/$(2).pins \
	  --in $$< $$(FLOW_TCL) flow/netlist.tcl flow/grid.tcl flow/plan.py flow/settings.py \
	       $$($(1)_CFG)/floorplan.cfg $$($(1)_PLAN_CFG) $$($(1)_CFG)/floorplan.py $$($(1)_CFG)/pdn.tcl $$($(3)_MACRO_LEFS) \
	       $$(wildcard $$($(1)_CFG)/capture.py) \
	  --cmd "export $$($(1)_ENV) SETTINGS='$$($(1)_CFG)/floorplan.cfg $$($(1)_PLAN_CFG)'; \
	         NETLIST=$$< OUTPUT=$$($(1)_DIR)/2_1_netlist.odb \
	           $$(RUN) $$($(1)_DIR)/logs/2_1_netlist.log $$(OPENROAD) flow/netlist.tcl; \
	         $$(RUN) $$($(1)_DIR)/logs/2_2_plan.log $$(ODB_PY) $$($(1)_CFG)/floorplan.py \
	           $$($(1)_DIR)/2_1_netlist.odb $$($(1)_DIR)/2_2_plan.odb $$($(1)_DIR)/$(2).pins; \
	         INPUT=$$($(1)_DIR)/2_2_plan.odb OUTPUT=$$($(1)_DIR)/2_3_grid.odb \
	           $$(RUN) $$($(1)_DIR)/logs/2_3_grid.log $$(OPENROAD) flow/grid.tcl; \
	         $$(if $$(wildcard $$($(1)_CFG)/capture.py), \
	           $$(RUN) $$($(1)_DIR)/logs/2_4_capture.log $$(ODB_PY) $$($(1)_CFG)/capture.py $$($(1)_DIR)/2_3_grid.odb $$@, \
	           cp $$($(1)_DIR)/2_3_grid.odb $$@)"

$$($(1)_DIR)/3_gplace.odb: $$($(1)_DIR)/2_floorplan.odb FORCE
	@$$(STAMP) $$@.stamp --out $$@ \
	  --in $$< $$(FLOW_TCL) flow/gplace.tcl $$($(1)_CFG)/floorplan.cfg $$($(1)_PLAN_CFG) $$($(1)_CFG)/gplace.cfg \
	       constraints/$(2).func.sdc $$($(1)_VIEWS) \
	  --cmd "$$($(1)_ENV) SETTINGS='$$($(1)_CFG)/floorplan.cfg $$($(1)_CFG)/gplace.cfg $$($(1)_PLAN_CFG)' INPUT=$$< OUTPUT=$$@ \
	         $$(RUN) $$($(1)_DIR)/logs/3_gplace.log $$(OPENROAD) flow/gplace.tcl"

$$($(1)_DIR)/3_scan.odb: $$($(1)_DIR)/3_gplace.odb FORCE
	@$$(STAMP) $$@.stamp --out $$@ $$($(1)_DIR)/reports/scan_chains.txt \
	  --in $$< flow/scan.py flow/plan.py flow/settings.py $$($(1)_CFG)/floorplan.cfg $$($(1)_PLAN_CFG) $$($(1)_CFG)/gplace.cfg \
	  --cmd "$$($(1)_BASE) SETTINGS='$$($(1)_CFG)/floorplan.cfg $$($(1)_CFG)/gplace.cfg $$($(1)_PLAN_CFG)' \
	         $$(RUN) $$($(1)_DIR)/logs/3_scan.log $$(ODB_PY) flow/scan.py $$< $$@"

$$($(1)_DIR)/4_place.odb: $$($(1)_DIR)/3_scan.odb FORCE
	@$$(STAMP) $$@.stamp --out $$@ \
	  --in $$< $$(FLOW_TCL) flow/place.tcl $$($(1)_CFG)/floorplan.cfg $$($(1)_PLAN_CFG) $$($(1)_CFG)/place.cfg \
	       constraints/$(2).func.sdc $$($(1)_VIEWS) \
	  --cmd "$$($(1)_ENV) SETTINGS='$$($(1)_CFG)/floorplan.cfg $$($(1)_CFG)/place.cfg $$($(1)_PLAN_CFG)' INPUT=$$< OUTPUT=$$@ \
	         $$(RUN) $$($(1)_DIR)/logs/4_place.log $$(OPENROAD) flow/place.tcl"
endef

$(eval $(call level_stages,tile,vrx_tile,TILE))
$(eval $(call level_stages,slice,vrx_slice,SLICE))

# -----------------------------------------------------------------------------
# Clock tree, routing and finishing of one level
# -----------------------------------------------------------------------------
KLAYOUT_TECH = $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt
STDCELL_GDS  = $(FLOW_HOME)/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds
TECH_LEFS    = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
TILE_GDS     :=
# The kit's RAM files share subcell names, and the stream merges by name: it
# reads copies whose subcells carry their RAM's name.
SLICE_RAM_GDS = $(SLICE_RAMS:%=$(slice_DIR)/macros/%.gds)
SLICE_GDS     = $(SLICE_RAM_GDS) $(tile_DIR)/6_final.gds
# The RAMs' views name leaf cells that are not placed in the block and have
# no cell in the RAMs' GDS. The stream stops on an empty cell unless allowed.
TILE_GDS_ALLOW_EMPTY  :=
SLICE_GDS_ALLOW_EMPTY := RM_IHPSG13_1P_\w+__RM_IHPSG13_1P_BITKIT_.*
TILE_CTS_INPUTS  :=
SLICE_CTS_INPUTS  = flow/vrx_slice/trunk.tcl $(TILE_VIEWS)/vrx_tile_clock_slow.txt

define level_backend
$(1)_ECO    := $$(wildcard $$($(1)_CFG)/eco.cfg)
# A level without a later ECO file takes its plan's, PLAN_eco2.cfg and so on.
$(1)_ECO2   := $$(or $$(wildcard $$($(1)_CFG)/eco2.cfg),$$(wildcard $$($(1)_CFG)/$$(PLAN)_eco2.cfg))
$(1)_ECO3   := $$(or $$(wildcard $$($(1)_CFG)/eco3.cfg),$$(wildcard $$($(1)_CFG)/$$(PLAN)_eco3.cfg))
$(1)_ECO4   := $$(or $$(wildcard $$($(1)_CFG)/eco4.cfg),$$(wildcard $$($(1)_CFG)/$$(PLAN)_eco4.cfg))
$(1)_ROUTED := $$(if $$($(1)_ECO),$$(if $$($(1)_ECO2),$$(if $$($(1)_ECO3),$$(if $$($(1)_ECO4),5_7_eco4,5_6_eco3),5_5_eco2),5_4_eco),5_3_droute)

.PHONY: $(1)-cts $(1)-groute $(1)-droute $(1)-eco $(1)-eco2 $(1)-eco3 $(1)-eco4 $(1)-final $(1)-gds
$(1)-cts:    $$($(1)_DIR)/5_1_cts.odb
$(1)-groute: $$($(1)_DIR)/5_2_groute.odb
$(1)-droute: $$($(1)_DIR)/5_3_droute.odb
$(1)-eco:    $$($(1)_DIR)/5_4_eco.odb
$(1)-eco2:   $$($(1)_DIR)/5_5_eco2.odb
$(1)-eco3:   $$($(1)_DIR)/5_6_eco3.odb
$(1)-eco4:   $$($(1)_DIR)/5_7_eco4.odb
$(1)-final:  $$($(1)_DIR)/6_final.odb
$(1)-gds:    $$($(1)_DIR)/6_final.gds

$$($(1)_DIR)/5_1_cts.odb: $$($(1)_DIR)/4_place.odb FORCE
	@$$(STAMP) $$@.stamp --out $$@ \
	  --in $$< $$(FLOW_TCL) flow/cts.tcl $$($(1)_CFG)/cts.cfg $$($(3)_CTS_INPUTS) \
	       constraints/$(2).func.sdc $$($(1)_VIEWS) \
	  --cmd "$$($(1)_ENV) SETTINGS='$$($(1)_CFG)/floorplan.cfg $$($(1)_CFG)/cts.cfg $$($(1)_PLAN_CFG)' INPUT=$$< OUTPUT=$$@ \
	         TILE_CLOCK=$$(TILE_VIEWS)/vrx_tile_clock_slow.txt \
	         $$(RUN) $$($(1)_DIR)/logs/5_1_cts.log $$(OPENROAD) flow/cts.tcl"

$$($(1)_DIR)/5_2_groute.odb: $$($(1)_DIR)/5_1_cts.odb FORCE
	@$$(STAMP) $$@.stamp --out $$@ \
	  --in $$< $$(FLOW_TCL) flow/groute.tcl $$($(1)_CFG)/route.cfg constraints/$(2).func.sdc $$($(1)_VIEWS) \
	       $$(wildcard $$($(1)_CFG)/tile_diodes.tcl) $$(wildcard $$($(1)_CFG)/port_diodes.tcl) \
	       $$(wildcard $$($(1)_CFG)/ram_ties.tcl) \
	  --cmd "$$($(1)_ENV) SETTINGS='$$($(1)_CFG)/floorplan.cfg $$($(1)_CFG)/route.cfg $$($(1)_PLAN_CFG)' INPUT=$$< OUTPUT=$$@ \
	         $$(RUN) $$($(1)_DIR)/logs/5_2_groute.log $$(OPENROAD) flow/groute.tcl"

# Before the detailed route, the nets whose global route runs far beyond
# their pins' box (limits in route.cfg) are listed in the stage's log and
# report. A listed net does not stop the stage, since R54's signed-off routes
# had 37; a check that cannot run does.
$$($(1)_DIR)/5_3_droute.odb: $$($(1)_DIR)/5_2_groute.odb FORCE
	@$$(STAMP) $$@.stamp --out $$@ \
	  --in $$< $$(FLOW_TCL) flow/droute.tcl $$($(1)_CFG)/route.cfg $$(wildcard $$($(1)_CFG)/droute.cfg) \
	       scripts/route_detour.py scripts/layout_checks/common.py flow/settings.py \
	       constraints/$(2).func.sdc $$($(1)_VIEWS) \
	  --cmd "mkdir -p $$($(1)_DIR)/reports; \
	         status=0; $$(ROUTE_DETOUR) --level $(2) --db $$< --settings $$($(1)_CFG)/route.cfg \
	           > $$($(1)_DIR)/reports/route_detours.txt 2>&1 || status=\$$$$?; \
	         tail -n 1 $$($(1)_DIR)/reports/route_detours.txt; [ \$$$$status -ne 2 ] || exit 2; \
	         $$($(1)_ENV) SETTINGS='$$($(1)_CFG)/floorplan.cfg $$($(1)_CFG)/route.cfg $$(wildcard $$($(1)_CFG)/droute.cfg) $$($(1)_PLAN_CFG)' \
	         INPUT=$$< OUTPUT=$$@ $$(RUN) $$($(1)_DIR)/logs/5_3_droute.log $$(OPENROAD) flow/droute.tcl"

# A level with an ECO file repairs its timing on the extracted routes and
# routes the changed nets again.
$$($(1)_DIR)/5_4_eco.odb: $$($(1)_DIR)/5_3_droute.odb FORCE
	@$$(STAMP) $$@.stamp --out $$@ \
	  --in $$< $$(FLOW_TCL) flow/eco.tcl flow/extract.tcl $$($(1)_CFG)/route.cfg $$(wildcard $$($(1)_CFG)/droute.cfg) $$($(1)_ECO) \
	       constraints/$(2).func.sdc $$($(1)_VIEWS) \
	  --cmd "$$($(1)_ENV) SETTINGS='$$($(1)_CFG)/floorplan.cfg $$($(1)_CFG)/route.cfg $$(wildcard $$($(1)_CFG)/droute.cfg) $$($(1)_ECO) $$($(1)_PLAN_CFG)' \
	         INPUT=$$< OUTPUT=$$@ $$(RUN) $$($(1)_DIR)/logs/5_4_eco.log $$(OPENROAD) flow/eco.tcl"

# A level with a second ECO file runs the stage again on the first one's
# database: the first reroute changes the parasitics that its repair used.
$$($(1)_DIR)/5_5_eco2.odb: $$($(1)_DIR)/5_4_eco.odb FORCE
	@$$(STAMP) $$@.stamp --out $$@ \
	  --in $$< $$(FLOW_TCL) flow/eco.tcl flow/extract.tcl $$($(1)_CFG)/route.cfg $$(wildcard $$($(1)_CFG)/droute.cfg) $$($(1)_ECO) $$($(1)_ECO2) \
	       constraints/$(2).func.sdc $$($(1)_VIEWS) \
	  --cmd "$$($(1)_ENV) SETTINGS='$$($(1)_CFG)/floorplan.cfg $$($(1)_CFG)/route.cfg $$(wildcard $$($(1)_CFG)/droute.cfg) $$($(1)_ECO) $$($(1)_ECO2) $$($(1)_PLAN_CFG)' \
	         INPUT=$$< OUTPUT=$$@ $$(RUN) $$($(1)_DIR)/logs/5_5_eco2.log $$(OPENROAD) flow/eco.tcl"

# A third ECO file runs the stage once more on the second pass's database,
# for what that pass's reroute left.
$$($(1)_DIR)/5_6_eco3.odb: $$($(1)_DIR)/5_5_eco2.odb FORCE
	@$$(STAMP) $$@.stamp --out $$@ \
	  --in $$< $$(FLOW_TCL) flow/eco.tcl flow/extract.tcl $$($(1)_CFG)/route.cfg $$(wildcard $$($(1)_CFG)/droute.cfg) $$($(1)_ECO) $$($(1)_ECO2) $$($(1)_ECO3) \
	       constraints/$(2).func.sdc $$($(1)_VIEWS) \
	  --cmd "$$($(1)_ENV) SETTINGS='$$($(1)_CFG)/floorplan.cfg $$($(1)_CFG)/route.cfg $$(wildcard $$($(1)_CFG)/droute.cfg) $$($(1)_ECO) $$($(1)_ECO2) $$($(1)_ECO3) $$($(1)_PLAN_CFG)' \
	         INPUT=$$< OUTPUT=$$@ $$(RUN) $$($(1)_DIR)/logs/5_6_eco3.log $$(OPENROAD) flow/eco.tcl"

# A fourth ECO file runs flow/eco_limits.tcl on the third pass's database: it
# mends the fanout, slew and capacitance misses that the passes leave.
$$($(1)_DIR)/5_7_eco4.odb: $$($(1)_DIR)/5_6_eco3.odb FORCE
	@$$(STAMP) $$@.stamp --out $$@ \
	  --in $$< $$(FLOW_TCL) flow/eco_limits.tcl flow/extract.tcl $$($(1)_CFG)/route.cfg $$(wildcard $$($(1)_CFG)/droute.cfg) $$($(1)_ECO) $$($(1)_ECO2) $$($(1)_ECO3) $$($(1)_ECO4) \
	       constraints/$(2).func.sdc $$($(1)_VIEWS) \
	  --cmd "$$($(1)_ENV) SETTINGS='$$($(1)_CFG)/floorplan.cfg $$($(1)_CFG)/route.cfg $$(wildcard $$($(1)_CFG)/droute.cfg) $$($(1)_ECO) $$($(1)_ECO2) $$($(1)_ECO3) $$($(1)_ECO4) $$($(1)_PLAN_CFG)' \
	         INPUT=$$< OUTPUT=$$@ $$(RUN) $$($(1)_DIR)/logs/5_7_eco4.log $$(OPENROAD) flow/eco_limits.tcl"

$$($(1)_DIR)/6_final.odb: $$($(1)_DIR)/$$($(1)_ROUTED).odb FORCE
	@$$(STAMP) $$@.stamp --out $$@ $$($(1)_DIR)/6_final.def $$($(1)_DIR)/6_final.v $$($(1)_DIR)/6_final.spef \
	  --in $$< $$(FLOW_TCL) flow/final.tcl $$($(1)_CFG)/route.cfg constraints/$(2).func.sdc $$($(1)_VIEWS) \
	  --cmd "$$($(1)_ENV) SETTINGS='$$($(1)_CFG)/floorplan.cfg $$($(1)_CFG)/route.cfg $$($(1)_PLAN_CFG)' INPUT=$$< \
	         $$(RUN) $$($(1)_DIR)/logs/6_final.log $$(OPENROAD) flow/final.tcl"

# The technology file names its LEFs relative to the DEF's folder, or the
# stream loses its vias with only a warning.
$$($(1)_DIR)/6_final.gds: $$($(1)_DIR)/6_final.odb FORCE
	@$$(STAMP) $$@.stamp --out $$@ \
	  --in $$< $$($(1)_DIR)/6_final.def $$($(3)_GDS) \
	  --cmd "$$(PYTHON) $$(FLOW_HOME)/util/generate_klayout_tech.py --template $$(KLAYOUT_TECH) \
	           --output $$($(1)_DIR)/klayout.lyt --reference-dir $$($(1)_DIR) \
	           --lef-files $$(TECH_LEFS) $$($(3)_MACRO_LEFS) \
	           --map-files $$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map; \
	         GDS_ALLOW_EMPTY='$$($(3)_GDS_ALLOW_EMPTY)' $$(RUN) $$($(1)_DIR)/logs/6_gds.log klayout -zz -rd design_name=$(2) \
	           -rd in_def=$$($(1)_DIR)/6_final.def -rd in_files='$$(STDCELL_GDS) $$($(3)_GDS)' \
	           -rd seal_file= -rd layer_map= -rd out_file=$$@ -rd tech_file=$$($(1)_DIR)/klayout.lyt \
	           -r $$(FLOW_HOME)/util/def2stream.py"
endef

$(eval $(call level_backend,tile,vrx_tile,TILE))
$(eval $(call level_backend,slice,vrx_slice,SLICE))

$(SLICE_RAM_GDS) &: FORCE
	@$(STAMP) $(slice_DIR)/macros/gds.stamp --out $(SLICE_RAM_GDS) \
	  --in flow/macro_gds.py $(SLICE_RAMS:%=$(SRAM)/gds/%.gds) \
	  --cmd "$(KLAYOUT_PY) flow/macro_gds.py $(slice_DIR)/macros $(SLICE_RAMS:%=$(SRAM)/gds/%.gds)"

$(slice_DIR)/6_final.gds: $(SLICE_RAM_GDS)

# -----------------------------------------------------------------------------
# Strict antenna deck
# -----------------------------------------------------------------------------
# The kit's antenna deck counts a diode that only a higher metal joins. Its
# strict copy ('signoff help closing', section ihp-sg13g2) judges each layer
# with the diodes joined up to that layer, and a cumulative metal ratio up to
# 220 against the rule's 200 may stand. The edits are checked, since a deck
# that no longer takes them would pass as the kit's own.
ANTENNA_DECKS    = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
STRICT_DECK      = build/antenna/strict_antenna.drc
ANTENNA_THREADS  = 4
ANTENNA_STANDING = 220

$(STRICT_DECK): FORCE
	@mkdir -p $(@D)
	@sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	     -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $(ANTENNA_DECKS)/antenna.drc > $@.partial
	@grep -q "put('has_diode', 0)" $@.partial && grep -q '{ "d" => diode, var =>' $@.partial \
	   && grep -q 'area(d) > 0.16 ? 0 : area(' $@.partial && grep -q "^script_dir = '" $@.partial \
	   || { echo "$@: the kit's antenna.drc no longer takes the strict edits" >&2; exit 1; }
	@mv $@.partial $@

# The deck exits with 0 when it cannot write its report, so the report is
# removed first and its reader fails without it.
define level_antenna
$(1)_ANTENNA_GDS ?= $$($(1)_DIR)/6_final.gds
$(1)_ANTENNA_RDB  = $$(abspath $$($(1)_DIR)/reports/antenna_strict.lyrdb)

.PHONY: $(1)-antenna
$(1)-antenna: $$($(1)_ANTENNA_GDS) $$(STRICT_DECK)
	@mkdir -p $$(dir $$($(1)_ANTENNA_RDB)); rm -f $$($(1)_ANTENNA_RDB)
	@$$(RUN) $$($(1)_DIR)/logs/7_antenna.log klayout -b -r $$(STRICT_DECK) -rd input=$$(abspath $$<) -rd topcell=$(2) \
	   -rd report=$$($(1)_ANTENNA_RDB) -rd threads=$$(ANTENNA_THREADS)
	@$$(PYTHON) flow/antenna_markers.py --standing $$(ANTENNA_STANDING) \
	   $$($(1)_ANTENNA_RDB) $$($(1)_DIR)/reports/antenna_strict.txt
endef

$(eval $(call level_antenna,tile,vrx_tile))
$(eval $(call level_antenna,slice,vrx_slice))

# -----------------------------------------------------------------------------
# Reports of the placed levels
# -----------------------------------------------------------------------------
define level_report
.PHONY: $(1)-report
$(1)-report: $$($(1)_DIR)/4_place.odb
	@export $$($(1)_ENV) SETTINGS='$$($(1)_CFG)/floorplan.cfg $$($(1)_CFG)/gplace.cfg $$($(1)_PLAN_CFG)' INPUT=$$< QT_QPA_PLATFORM=offscreen; \
	 $$(RUN) $$($(1)_DIR)/logs/report.log $$(OPENROAD) flow/report.tcl
endef

$(eval $(call level_report,tile))
$(eval $(call level_report,slice))

# -----------------------------------------------------------------------------
# Tile views for the top
# -----------------------------------------------------------------------------
# The views come from the routed tile, one corner a session.
.PHONY: tile-views slice-views tile-abstract
tile-views:
slice-views: tile-abstract
tile-abstract: $(TILE_VIEWS)/vrx_tile.lef

# TILE_VIEW_SOURCE=4_place lets the top start from the placed tile, with
# estimated wires, while the tile is routed.
TILE_VIEW_SOURCE ?= 6_final
TILE_PARASITICS   = $(if $(filter 6_final,$(TILE_VIEW_SOURCE)),extract,estimate)

$(TILE_VIEWS)/vrx_tile.lef: $(tile_DIR)/$(TILE_VIEW_SOURCE).odb FORCE
	@$(STAMP) $@.stamp --out $@ $(TILE_VIEWS)/vrx_tile_slow.lib $(TILE_VIEWS)/vrx_tile_fast.lib $(TILE_VIEWS)/vrx_tile_typ.lib \
	    $(TILE_VIEWS)/vrx_tile_clock_slow.txt \
	  --in $< $(FLOW_TCL) flow/abstract.tcl flow/vrx_tile/floorplan.cfg $(tile_PLAN_CFG) constraints/vrx_tile.func.sdc \
	  --cmd "export $(tile_ENV) SETTINGS='flow/vrx_tile/floorplan.cfg $(tile_PLAN_CFG)' INPUT=$< VIEWS=$(TILE_VIEWS) PARASITICS=$(TILE_PARASITICS); \
	         for corner in slow fast typ; do \
	           CORNER=\$$corner $(RUN) $(tile_DIR)/logs/5_views_\$$corner.log $(OPENROAD) flow/abstract.tcl; \
	         done"

# -----------------------------------------------------------------------------
# Pin view
# -----------------------------------------------------------------------------
# The committed pin view is the hand-off to the top and to the documents. It is
# renewed from the floorplan on request and compared in every check.
.PHONY: tile-pins-view
tile-pins-view: $(tile_DIR)/2_floorplan.odb
	cp $(tile_DIR)/vrx_tile.pins $(TILE_PIN_VIEW)

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
CHECK_FLOORPLAN = $(ODB_PY) scripts/check_floorplan.py

.PHONY: ci-flow tile-ci-checks slice-ci-checks check-floorplan slice-check-floorplan check-floorplan-selftest
ci-flow: tile-gplace tile-ci-checks check-floorplan check-floorplan-selftest

define ci_checks
$(1)-ci-checks: $$($(1)_DIR)/3_gplace.odb
	@export $$($(1)_ENV) SETTINGS='$$($(1)_CFG)/floorplan.cfg $$($(1)_CFG)/gplace.cfg $$($(1)_PLAN_CFG)' INPUT=$$<; \
	 for mode in func shift; do \
	   MODE_SDC=constraints/$(2).$$$$mode.sdc $$(RUN) $$($(1)_DIR)/logs/ci_checks_$$$$mode.log $$(OPENROAD) flow/ci_checks.tcl \
	     || { cat $$($(1)_DIR)/reports/ci_checks_$$$$mode.txt; exit 1; }; \
	   cat $$($(1)_DIR)/reports/ci_checks_$$$$mode.txt; \
	 done
endef

$(eval $(call ci_checks,tile,vrx_tile))
$(eval $(call ci_checks,slice,vrx_slice))

check-floorplan: $(tile_DIR)/3_scan.odb
	@$(CHECK_FLOORPLAN) --level vrx_tile --db $< --settings flow/vrx_tile/floorplan.cfg $(tile_PLAN_CFG) --pins $(TILE_PIN_VIEW)

slice-check-floorplan: $(slice_DIR)/4_place.odb
	@$(CHECK_FLOORPLAN) --level vrx_slice --db $< --settings flow/vrx_slice/floorplan.cfg $(slice_PLAN_CFG)

# A check must be seen to fail. Each case names a bad input, which the check
# must reject with the message given.
check-floorplan-selftest: $(tile_DIR)/3_scan.odb
	@for case in tests/cases/floorplan/*.case; do \
	  settings='flow/vrx_tile/floorplan.cfg $(tile_PLAN_CFG)'; pins=$(TILE_PIN_VIEW); source $$case; \
	  if $(CHECK_FLOORPLAN) --level vrx_tile --db $< --settings $$settings --pins $$pins > $(tile_DIR)/logs/selftest.log 2>&1; then \
	    cat $(tile_DIR)/logs/selftest.log; echo "$$case: the check passed a bad input"; exit 1; \
	  fi; \
	  grep -q -- "$$expect" $(tile_DIR)/logs/selftest.log \
	    || { cat $(tile_DIR)/logs/selftest.log; echo "$$case: failed, but without '$$expect'"; exit 1; }; \
	  echo "$$case: rejected as expected: $$(grep -m1 -- "$$expect" $(tile_DIR)/logs/selftest.log | sed 's/^ *//')"; \
	done

# Nets of the global route whose guides run far beyond their pins' box, by
# the limits in each level's route.cfg, and the check's bad inputs. Each case
# edits the tile's global route or names other inputs, which the check must
# reject with the message given. The tool's crash on a file that is no
# database is one of them: each run is a subshell of its own, so that the
# shell's report of the crash goes to the log.
ROUTE_DETOUR       = $(ODB_PY) scripts/route_detour.py
DETOUR_SELFTEST    = build/route_detour_selftest
DETOUR_SELFTEST_DB ?= $(tile_DIR)/5_2_groute.odb

.PHONY: tile-route-detour slice-route-detour route-detour-selftest
tile-route-detour: $(tile_DIR)/5_2_groute.odb
	@$(ROUTE_DETOUR) --level vrx_tile --db $< --settings flow/vrx_tile/route.cfg

slice-route-detour: $(slice_DIR)/5_2_groute.odb
	@$(ROUTE_DETOUR) --level vrx_slice --db $< --settings flow/vrx_slice/route.cfg

route-detour-selftest: $(DETOUR_SELFTEST_DB)
	@mkdir -p $(DETOUR_SELFTEST); \
	for case in tests/cases/route_detour/*.case; do \
	  edit=; net=; database=$<; settings=flow/vrx_tile/route.cfg; source $$case; \
	  name=$$(basename $$case .case); log=$(DETOUR_SELFTEST)/$$name.log; : > $$log; \
	  if [ -n "$$edit" ]; then \
	    database=$(DETOUR_SELFTEST)/$$name.odb; \
	    ( $(ODB_PY) $$edit $< $$database $$net; exit $$? ) > $$log 2>&1 || { cat $$log; echo "$$case: the edit failed"; exit 1; }; \
	  fi; \
	  if ( $(ROUTE_DETOUR) --level vrx_tile --db $$database --settings $$settings; exit $$? ) >> $$log 2>&1; then \
	    cat $$log; echo "$$case: the check passed a bad input"; exit 1; \
	  fi; \
	  grep -q -- "$$expect" $$log || { cat $$log; echo "$$case: failed, but without '$$expect'"; exit 1; }; \
	  echo "$$case: rejected as expected: $$(grep -m1 -- "$$expect" $$log | sed 's/^ *//')"; \
	done

# The cut-line budget of the placed top and its bad inputs
.PHONY: cutline cutline-selftest
# A candidate floorplan goes on to global route only when every cut uses at
# most 0.8 of its tracks and every channel would fill at most 70% of its
# rows with the tree and hold cells to come.
# The strip plan's pin registers launch on the falling edge and take no hold
# cell (R62 to R67: none at a RAM input), so its budget estimates none.
CUTLINE_OPTIONS ?= --limit 0.8 --density-limit 0.70 $(if $(filter strip,$(PLAN)),--hold-cells-per-pin 0)
cutline: $(slice_DIR)/4_place.odb
	@mkdir -p $(slice_DIR)/reports
	@$(ODB_PY) scripts/cutline/cutline.py --db $< --settings flow/vrx_slice/floorplan.cfg flow/vrx_slice/route.cfg $(slice_PLAN_CFG) \
	  --table $(slice_DIR)/reports/cutline.txt $(CUTLINE_OPTIONS)

cutline-selftest: $(slice_DIR)/4_place.odb
	@bash scripts/cutline/selftest.sh $< build/cutline_selftest

# A trial global route of the placed top, before the tree, to judge a
# floorplan: congestion report, timing on the routes and, with
# TRIAL_PICTURE, the congestion map.
TRIAL_DIR ?= $(slice_DIR)/trial
.PHONY: groute-trial
groute-trial: $(slice_DIR)/4_place.odb
	@export $(slice_ENV) SETTINGS='flow/vrx_slice/floorplan.cfg flow/vrx_slice/route.cfg $(slice_PLAN_CFG)' INPUT=$< TRIAL_DIR=$(TRIAL_DIR); \
	 $(RUN) $(slice_DIR)/logs/groute_trial.log $(OPENROAD) scripts/cutline/groute_trial.tcl

# -----------------------------------------------------------------------------
# Scan shift
# -----------------------------------------------------------------------------
# The chains are shifted in the netlists of the placed levels. The top's
# simulation takes the tile's netlist for each tile, so both are needed. The
# isolation run holds scan_en and test_mode low and shows that the chain
# inputs reach no flop and no functional output, which the functional
# constraints' false paths on scan_in and scan_out rely on. Both runs are made
# even when the first fails, so that one pass reports every failure.
SCAN_SHIFT = $(PYTHON) scripts/scan_shift/scan_shift.py
SCAN_CASES = build/scan_selftest
# Random inputs seldom make a legal AHB transfer, so the top's isolation run
# drives the slave and the frame strobes through a whole band and an idle
# symbol, which writes registers and RAMs.
SLICE_ISOLATION = --isolation --stimulus scripts/scan_shift/vrx_slice_stimulus.json --cycles 4000

.PHONY: tile-scan-sim slice-scan-sim scan-sim-selftest
tile-scan-sim: $(tile_DIR)/4_place.odb
	@status=0; \
	$(SCAN_SHIFT) --level vrx_tile || status=1; \
	$(SCAN_SHIFT) --level vrx_tile --isolation || status=1; \
	exit $$status

slice-scan-sim: $(tile_DIR)/4_place.odb $(slice_DIR)/4_place.odb
	@status=0; \
	$(SCAN_SHIFT) --level vrx_slice || status=1; \
	$(SCAN_SHIFT) --level vrx_slice $(SLICE_ISOLATION) || status=1; \
	exit $$status

# Each case names a bad input, a netlist for the simulation or an edit of the
# placed tile for the chain check, which must be rejected with the message
# given. A netlist case can select the isolation run through its options.
scan-sim-selftest: $(tile_DIR)/4_place.odb
	@mkdir -p $(SCAN_CASES); \
	for case in tests/cases/scan/*.case; do \
	  netlist=; chains=; edit=; options=; source $$case; name=$$(basename $$case .case); log=$(SCAN_CASES)/$$name.log; \
	  if [ -n "$$edit" ]; then \
	    $(ODB_PY) $$edit $< $(SCAN_CASES)/4_place_$$name.odb > $$log 2>&1 && \
	    $(CHECK_FLOORPLAN) --level vrx_tile --db $(SCAN_CASES)/4_place_$$name.odb --settings flow/vrx_tile/floorplan.cfg $(tile_PLAN_CFG) >> $$log 2>&1; \
	  else \
	    $(SCAN_SHIFT) $$options --netlist $$netlist --chains $$chains --work $(SCAN_CASES)/$$name > $$log 2>&1; \
	  fi && { cat $$log; echo "$$case: the check passed a bad input"; exit 1; }; \
	  grep -q -- "$$expect" $$log || { cat $$log; echo "$$case: failed, but without '$$expect'"; exit 1; }; \
	  echo "$$case: rejected as expected: $$(grep -m1 -- "$$expect" $$log | sed 's/^ *//')"; \
	done

# -----------------------------------------------------------------------------
# Landing checks
# -----------------------------------------------------------------------------
SIGNOFF_OUT = build/signoff

.PHONY: ci ci-checks model-test tile-signoff-ci slice-signoff-ci strip-bench-ci tile-early slice-early xcheck xcheck-selftest \
    link-skew link-skew-selftest ram-fanin ram-fanin-selftest
# The top's early check reads the tile's views from its placement, so that
# the landing checks need not route the tile.
ci:
	$(MAKE) -k TILE_VIEW_SOURCE=4_place ci-checks

ci-checks: model-test tile-signoff-ci slice-signoff-ci strip-bench-ci ci-flow tile-early slice-early xcheck xcheck-selftest \
    link-skew link-skew-selftest ram-fanin ram-fanin-selftest \
    tile-scan-sim scan-sim-selftest layout-checks-selftest flat-selftest view-check-selftest

model-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider model/tests

tile-signoff-ci:
	signoff run signoff/vrx_tile.toml --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/vrx_tile.ci

slice-signoff-ci:
	signoff run signoff/vrx_slice.toml --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/vrx_slice.ci

# The strip plan's patched RTL against the same bench
strip-bench-ci:
	$(MAKE) PLAN=strip strip-bench

tile-early: $(tile_DIR)/3_gplace.odb
	signoff run signoff/vrx_tile.toml --early $< --out $(SIGNOFF_OUT)/vrx_tile.early

slice-early: $(slice_DIR)/1_synth.v tile-abstract
	signoff run $(SLICE_TOML) --early $< --out $(SIGNOFF_OUT)/vrx_slice.early

xcheck: $(tile_DIR)/1_synth.v $(slice_DIR)/1_synth.v
	$(PYTHON) scripts/xcheck/xcheck.py

xcheck-selftest: $(tile_DIR)/1_synth.v $(slice_DIR)/1_synth.v
	$(PYTHON) scripts/xcheck/xcheck.py --selftest

# An AHB reset just before a core_clk edge, with the core side's
# asynchronous link clears skewed, must not repeat the last register write
link-skew: $(tile_DIR)/1_synth.v $(slice_DIR)/1_synth.v
	$(PYTHON) scripts/link_skew/link_skew.py --slice-netlist $(slice_DIR)/1_synth.v --tile-netlist $(tile_DIR)/1_synth.v

link-skew-selftest: $(tile_DIR)/1_synth.v $(slice_DIR)/1_synth.v
	$(PYTHON) scripts/link_skew/link_skew.py --selftest --slice-netlist $(slice_DIR)/1_synth.v --tile-netlist $(tile_DIR)/1_synth.v

# No register with an asynchronous clear may feed a RAM pin register
ram-fanin: $(slice_DIR)/1_synth.v
	$(PYTHON) scripts/ram_fanin/ram_fanin.py --netlist $<

ram-fanin-selftest:
	$(PYTHON) scripts/ram_fanin/ram_fanin.py --selftest

# -----------------------------------------------------------------------------
# Own layout checks
# -----------------------------------------------------------------------------
# Checks of the final layouts that sign-off does not make: utilization by the
# specification's definition, the tile channels, the straight tile links, the
# absence of TopMetal2 and the RAMs' content in the streamed top. Utilization
# is judged on the placed level, after placement repair and before the tree,
# with the final figure beside it. Every check
# of a target runs, so that one report shows all failures, and the target
# fails if any of them does.
LAYOUT_CHECKS    := scripts/layout_checks
LAYOUT_STAGE     ?= 6_final
LAYOUT_TIMEOUT   := timeout 1800
LAYOUT_SELFTEST  ?= build/layout_checks
KLAYOUT_PY       ?= $(or $(PYTHON_EXE),python3)
TILE_LAYOUT_ODB  ?= $(tile_DIR)/$(LAYOUT_STAGE).odb
TILE_LAYOUT_GDS  ?= $(tile_DIR)/$(LAYOUT_STAGE).gds
SLICE_LAYOUT_ODB ?= $(slice_DIR)/$(LAYOUT_STAGE).odb
SLICE_LAYOUT_GDS ?= $(slice_DIR)/$(LAYOUT_STAGE).gds

TILE_LAYOUT_CHECKS = \
  "$(ODB_PY) $(LAYOUT_CHECKS)/utilization.py --level vrx_tile --db $(tile_DIR)/4_place.odb --final-db $(TILE_LAYOUT_ODB) --settings flow/vrx_tile/floorplan.cfg $(tile_PLAN_CFG)" \
  "$(KLAYOUT_PY) $(LAYOUT_CHECKS)/topmetal2.py --level vrx_tile --gds $(TILE_LAYOUT_GDS)"
SLICE_LAYOUT_CHECKS = \
  "$(ODB_PY) $(LAYOUT_CHECKS)/utilization.py --level vrx_slice --db $(slice_DIR)/4_place.odb --final-db $(SLICE_LAYOUT_ODB) --settings flow/vrx_slice/floorplan.cfg $(slice_PLAN_CFG)" \
  "$(ODB_PY) $(LAYOUT_CHECKS)/channels.py --db $(SLICE_LAYOUT_ODB) --settings flow/vrx_slice/floorplan.cfg $(slice_PLAN_CFG)" \
  "$(ODB_PY) $(LAYOUT_CHECKS)/tile_tracks.py --db $(SLICE_LAYOUT_ODB)" \
  "$(KLAYOUT_PY) $(LAYOUT_CHECKS)/topmetal2.py --level vrx_slice --gds $(SLICE_LAYOUT_GDS)" \
  "$(KLAYOUT_PY) $(LAYOUT_CHECKS)/macro_cells.py --gds $(SLICE_LAYOUT_GDS) --kit-gds $(SLICE_RAMS:%=$(SRAM)/gds/%.gds)"

run_layout_checks = failed=0; \
  for check in $(1); do \
    echo "--- $${check\#\#* $(LAYOUT_CHECKS)/}"; \
    $(LAYOUT_TIMEOUT) $$check 2>&1 | grep -v 'ORD-0039'; \
    [ $${PIPESTATUS[0]} -eq 0 ] || failed=$$((failed + 1)); \
  done; \
  echo "own layout checks: $$failed failed"; [ $$failed -eq 0 ]

.PHONY: own-layout-checks tile-layout-checks slice-layout-checks layout-checks-selftest
own-layout-checks: $(TILE_LAYOUT_ODB) $(TILE_LAYOUT_GDS) $(SLICE_LAYOUT_ODB) $(SLICE_LAYOUT_GDS)
	@$(call run_layout_checks,$(TILE_LAYOUT_CHECKS) $(SLICE_LAYOUT_CHECKS))

tile-layout-checks: $(TILE_LAYOUT_ODB) $(TILE_LAYOUT_GDS)
	@$(call run_layout_checks,$(TILE_LAYOUT_CHECKS))

slice-layout-checks: $(SLICE_LAYOUT_ODB) $(SLICE_LAYOUT_GDS)
	@$(call run_layout_checks,$(SLICE_LAYOUT_CHECKS))

# The bad inputs are small DEF files and a GDS generator. Their databases and
# streams are built afresh under LAYOUT_SELFTEST on every run.
layout-checks-selftest:
	@$(PYTHON) $(LAYOUT_CHECKS)/selftest.py --work $(LAYOUT_SELFTEST) \
	  --odb-python "$(ODB_PY)" --klayout-python "$(KLAYOUT_PY)"

# -----------------------------------------------------------------------------
# Flat timing and IR drop across the levels
# -----------------------------------------------------------------------------
# Sign-off times the top with the tile's Liberty view. These targets time both
# levels flat from sign-off's final netlists and extractions, measure the core
# clock tree across the block, and add the two levels' static IR drops.
FLAT_TIMING := $(PYTHON) scripts/flat_timing/flat_timing.py
CLOCK_SLEW  := $(PYTHON) scripts/flat_timing/clock_slew.py
IR_TOTAL    := $(PYTHON) scripts/ir_total.py
FLAT_OUT    ?= build/flat
FLAT_TILE   ?= $(SIGNOFF_OUT)/vrx_tile
FLAT_SLICE  ?= $(SIGNOFF_OUT)/vrx_slice
FLAT_ARGS   ?=

.PHONY: flat-timing flat-placed clock-slew ir-total flat-selftest
flat-timing:
	@$(FLAT_TIMING) --tile $(FLAT_TILE) --slice $(FLAT_SLICE) --out $(FLAT_OUT) $(FLAT_ARGS)

# Until both levels are routed, netlists come from the placed databases, with
# no parasitics and no clock tree, so every figure is an estimate.
flat-placed:
	@INPUT=$(tile_DIR)/4_place.odb OUTPUT=$(FLAT_OUT)/placed/vrx_tile.v \
	  $(RUN) $(FLAT_OUT)/placed/vrx_tile.log $(OPENROAD) scripts/flat_timing/placed_netlist.tcl
	@INPUT=$(slice_DIR)/4_place.odb OUTPUT=$(FLAT_OUT)/placed/vrx_slice.v \
	  $(RUN) $(FLAT_OUT)/placed/vrx_slice.log $(OPENROAD) scripts/flat_timing/placed_netlist.tcl
	@$(FLAT_TIMING) --tile-netlist $(FLAT_OUT)/placed/vrx_tile.v --slice-netlist $(FLAT_OUT)/placed/vrx_slice.v \
	  --no-parasitics --out $(FLAT_OUT)/placed $(FLAT_ARGS)

clock-slew:
	@$(CLOCK_SLEW) constraints/*.sdc

ir-total:
	@$(IR_TOTAL) --tile $(FLAT_TILE)/report.json --slice $(FLAT_SLICE)/report.json

# The top's hold cells by the pin that each one serves, those of the tree
# stage and those that global route adds.
# The setup misses of the top's detailed route on its first ECO pass's
# extraction, by endpoint and startpoint class (a listing);
# CLASSES_STAGE=5_2_groute lists those of the global route's estimate.
CLASSES_STAGE ?= 5_3_droute
.PHONY: setup-classes
setup-classes:
	@$(slice_ENV) SETTINGS='$(slice_CFG)/floorplan.cfg $(slice_CFG)/route.cfg $(slice_PLAN_CFG)' \
	  DB=$(slice_DIR)/$(CLASSES_STAGE).odb SPEF=$(if $(filter 5_3_droute,$(CLASSES_STAGE)),$(slice_DIR)/5_4_eco_routed) \
	  OUT=$(slice_DIR)/reports/setup_classes_$(CLASSES_STAGE).txt \
	  $(RUN) $(slice_DIR)/logs/setup_classes.log $(OPENROAD) scripts/setup_classes.tcl
	@sed -n '/^class summary/,$$p' $(slice_DIR)/reports/setup_classes_$(CLASSES_STAGE).txt

.PHONY: hold-cells
hold-cells:
	@DB=$(slice_DIR)/5_1_cts.odb BASE= OUT=$(slice_DIR)/reports/hold_cells_cts.txt \
	  $(RUN) $(slice_DIR)/logs/hold_cells_cts.log $(OPENROAD) scripts/hold_cells.tcl
	@DB=$(slice_DIR)/5_2_groute.odb BASE=$(slice_DIR)/reports/hold_cells_cts.txt.names \
	  OUT=$(slice_DIR)/reports/hold_cells_groute.txt \
	  $(RUN) $(slice_DIR)/logs/hold_cells_groute.log $(OPENROAD) scripts/hold_cells.tcl
	@cat $(slice_DIR)/reports/hold_cells_cts.txt $(slice_DIR)/reports/hold_cells_groute.txt

# Each case runs one of the scripts on a bad input, which it must reject with
# the message given.
flat-selftest:
	@out=$(FLAT_OUT)/selftest; mkdir -p $$out; \
	for case in tests/cases/flat_timing/*.case tests/cases/clock_slew/*.case tests/cases/ir_total/*.case; do \
	  run=; expect=; source $$case; log=$$out/$$(basename $$case .case).log; \
	  if $(PYTHON) $$run > $$log 2>&1; then cat $$log; echo "$$case: the check passed a bad input"; exit 1; fi; \
	  grep -qE -- "$$expect" $$log || { cat $$log; echo "$$case: failed, but without '$$expect'"; exit 1; }; \
	  echo "$$case: rejected as expected: $$(grep -m1 -E -- "$$expect" $$log | sed 's/^ *//')"; \
	done

# -----------------------------------------------------------------------------
# Sign-off of both levels
# -----------------------------------------------------------------------------
# make -k signoff builds both levels to GDS, signs each off and runs the
# project's own checks. A miss on the pending list leaves sign-off OPEN,
# which still exits 0; every other miss fails its target. The own checks
# run after the sign-off runs whatever their verdict, so that one run
# gives every figure; make signoff still fails if either part failed.
.PHONY: signoff tile-signoff slice-signoff own-checks
signoff:
	@rc=0; $(MAKE) tile-signoff slice-signoff || rc=1; \
	 $(MAKE) own-checks || rc=1; \
	 if [ $$rc -ne 0 ]; then echo "make signoff: a sign-off run or an own check failed" >&2; fi; exit $$rc

tile-signoff: tile-gds tile-abstract
	signoff run signoff/vrx_tile.toml --out $(SIGNOFF_OUT)/vrx_tile

slice-signoff: slice-gds tile-signoff
	signoff run $(SLICE_TOML) --out $(SIGNOFF_OUT)/vrx_slice

own-checks:
	$(MAKE) -k own-layout-checks flat-timing ir-total clock-slew tile-scan-sim slice-scan-sim xcheck link-skew ram-fanin

# -----------------------------------------------------------------------------
# Pictures for the documents
# -----------------------------------------------------------------------------
# doc/img/vrx_slice.png is written here from the top level at the stage
# given, the final one unless told otherwise.
PICTURE_STAGE ?= 6_final

.PHONY: pictures
pictures: $(slice_DIR)/$(PICTURE_STAGE).odb
	@mkdir -p doc/img $(slice_DIR)/reports
	INPUT=$< PICTURE=$(slice_DIR)/reports/$(PICTURE_STAGE).png QT_QPA_PLATFORM=offscreen \
	  $(RUN) $(slice_DIR)/logs/picture.log $(OPENROAD) flow/picture.tcl
	convert $(slice_DIR)/reports/$(PICTURE_STAGE).png -resize 1600x -colors 64 doc/img/vrx_slice.png

include flow/handoff.mk
