# ============================================================================
# flow.mk              Implementation flow: synthesis to GDS by level
# ============================================================================

ifndef TOOLS_MK_INCLUDED
include tools/tools.mk
endif

FLOW_LEVELS     := rce_slice rce_sequencer rce_top
FLOW_PARTITIONS := rce_slice rce_sequencer
FLOW_CORNERS    := slow fast typical
FLOW_MODES      := func shift
FLOW_THREADS    ?= 6
FLOW_BUILD      ?= build

# ----------------------------------------------------------------------------
# Sources by level
# ----------------------------------------------------------------------------
RTL_COMMON         := rtl/rce_pkg.sv $(sort $(wildcard rtl/lib/*.sv))
rce_slice_RTL      := $(RTL_COMMON) $(sort $(wildcard rtl/slice/*.sv)) rtl/rce_slice.sv
rce_sequencer_RTL  := $(RTL_COMMON) $(sort $(wildcard rtl/sequencer/*.sv)) rtl/rce_sequencer.sv
rce_top_RTL        := $(RTL_COMMON) $(sort $(wildcard rtl/top/*.sv)) rtl/rce_slice.sv \
                      rtl/rce_sequencer.sv models/td_sensor_stim.sv models/td_sensor.sv rtl/rce_top.sv

# The top sees its partitions and the sensor as blocks.
rce_slice_BOXES     :=
rce_sequencer_BOXES :=
rce_top_BOXES       := rce_slice rce_sequencer td_sensor

# Last stage of each level: the equivalence check proves its netlist and
# the picture shows its layout, the routed one where the level routes.
rce_slice_EQ_NETLIST     := final
rce_sequencer_EQ_NETLIST := final
rce_top_EQ_NETLIST       := final

# The sequencer's clock gates are split into copies ahead of its clock tree
# (flow/lib/clock_gates.tcl). Its RTL is proved against the placed netlist,
# and the placed netlist against the final one, register by register.
rce_sequencer_EQ_STEP := placed

# Database that a level's views come from
rce_slice_VIEW_SOURCE     := final
rce_sequencer_VIEW_SOURCE := final
rce_top_VIEW_SOURCE       := final

rce_slice_PICTURE     := 500
rce_sequencer_PICTURE := 700
rce_top_PICTURE       := 1200

rce_slice_SDC      := constraints/rce_partition.sdc
rce_sequencer_SDC  := constraints/rce_partition.sdc
rce_top_SDC        := constraints/rce_top.sdc

# Clocks that the equivalence check counts, and the output whose driver a
# fault run inverts
rce_slice_CLOCKS     := clk
rce_sequencer_CLOCKS := clk
rce_top_CLOCKS       := clk pclk sns_clk

rce_slice_FAULT      := h_ready INVx2_ASAP7_75t_R
rce_sequencer_FAULT  := res_valid INVx2_ASAP7_75t_R
rce_top_FAULT        := apb_ready INVx2_ASAP7_75t_R

SENSOR_VIEWS := views/td_sensor.lef views/td_sensor_ss.lib views/td_sensor_ff.lib views/td_sensor_tt.lib

# ----------------------------------------------------------------------------
# Flow scripts by stage
# ----------------------------------------------------------------------------
FLOW_COMMON     := flow/lib/platform.tcl flow/lib/open_level.tcl $(LAYOUT_HOOKS)
FLOW_FLOORPLAN  := $(FLOW_COMMON) flow/lib/stage_floorplan.tcl flow/lib/partition.tcl \
                   flow/lib/pins.tcl flow/lib/power_grid.tcl flow/lib/scan.tcl
FLOW_PLACE      := $(FLOW_COMMON) flow/lib/stage_place.tcl flow/lib/scan.tcl flow/lib/partition.tcl
FLOW_CTS        := $(FLOW_COMMON) flow/lib/stage_cts.tcl flow/lib/clock_gates.tcl flow/lib/partition.tcl
FLOW_ROUTE      := $(FLOW_COMMON) flow/lib/stage_route.tcl flow/lib/partition.tcl $(LAYOUT_ECO_HOOKS)
FLOW_ECO        := $(FLOW_COMMON) flow/lib/stage_eco.tcl flow/lib/vt_swap.tcl flow/lib/partition.tcl
FLOW_REROUTE    := flow/lib/stage_reroute.tcl $(LAYOUT_ECO_HOOKS)
FLOW_FINISH     := $(FLOW_COMMON) flow/lib/stage_finish.tcl flow/lib/partition.tcl
FLOW_ABSTRACT   := $(FLOW_COMMON) flow/lib/stage_abstract.tcl flow/lib/partition.tcl

# Views of the top's blocks
TOP_BLOCK_VIEWS := $(foreach level,$(FLOW_PARTITIONS),$(FLOW_BUILD)/$(level)/$(level).lef \
                     $(foreach corner,$(FLOW_CORNERS),$(FLOW_BUILD)/$(level)/$(level).$(corner).lib \
                       $(FLOW_BUILD)/$(level)/$(level).$(corner).clock)) \
                   $(SENSOR_VIEWS)

# ----------------------------------------------------------------------------
# GDS merge settings
# ----------------------------------------------------------------------------
# The kit ships no GDS of the fakeram and fakeregfile macros, so their cells
# stay empty. The top adds its partitions' own GDS.
PYTHON_EXE      ?= python3
GDS_TECH        := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
GDS_LEFS         = $(shell echo 'source flow/lib/platform.tcl; puts [concat $$tech_lef $$cell_lefs $$sram_lefs]' | tclsh)
GDS_CELLS        = $(shell echo 'source flow/lib/platform.tcl; \
                     puts [lmap vt $$thresholds { string cat $$platform_dir/gds/asap7sc7p5t_28_$${vt}_220121a.gds }]' | tclsh)
GDS_ALLOW_EMPTY := fake.*

# The sensor is a black box whose layout is merged at chip level.
rce_top_GDS_ALLOW_EMPTY := fake.*|td_sensor

rce_top_GDS_LEFS  = $(filter %.lef,$(TOP_BLOCK_VIEWS))
rce_top_GDS_CELLS = $(foreach level,$(FLOW_PARTITIONS),$(FLOW_BUILD)/$(level)/$(level).gds)

# ----------------------------------------------------------------------------
# Equivalence settings
# ----------------------------------------------------------------------------
# Scan is held off, and scan_out, which the RTL ties to zero, is left out
# of both sides because the chains are stitched during placement.
EQ_LIBERTY       = $(shell echo 'source flow/lib/platform.tcl; puts [corner_libraries slow]' | tclsh)
EQ_MACROS        = $(shell echo 'source flow/lib/platform.tcl; puts $$sram_names' | tclsh)
EQ_CONSTANTS     := scan_en=0 test_mode=0
EQ_REMOVED_PORTS := scan_out

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stage reruns only when the content of its inputs changes. Its stamp
# holds the hashes of the input files and the settings given; the stamp is
# rewritten, and its date moves, only when that text differs.
# $(call content_stamp,STAMP,FILES,SETTINGS)
define content_stamp
@mkdir -p $(dir $(1))
@sha256sum $(2) > $(1).new
@echo '$(3)' >> $(1).new
@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# Runs a stage into its log, and shows the end of the log when it fails.
# $(call run_stage,LOG,COMMAND)
define run_stage
@mkdir -p $(dir $(1))
@echo "$(notdir $(basename $(1))): $(patsubst %/,%,$(dir $(1)))"
@$(2) > $(1) 2>&1 || { tail -n 40 $(1); echo "failed, see $(1)"; exit 1; }
endef

.PHONY: flow-force
flow-force:

# Abstract and one corner's timing view of a finished level
# $(call write_views,LEVEL,CORNER)
write_views = $(call run_stage,$(FLOW_BUILD)/$(1)/logs/abstract_$(2).log,FLOW_LEVEL=$(1) \
  FLOW_BUILD=$(FLOW_BUILD)/$(1) FLOW_THREADS=$(FLOW_THREADS) FLOW_CORNER=$(2) \
  FLOW_VIEW_SOURCE=$($(1)_VIEW_SOURCE) \
  $(call layout,flow/lib/stage_abstract.tcl))

# ----------------------------------------------------------------------------
# Stages of one level
# ----------------------------------------------------------------------------
define level_rules
$(1)_DIR := $(FLOW_BUILD)/$(1)

# Synthesis
$$($(1)_DIR)/synth.stamp: flow-force
	$$(call content_stamp,$$@,$$($(1)_RTL) tools/synth.tcl flow/lib/platform.tcl \
	  constraints/$(1).func.sdc $$($(1)_SDC),$$(synthesis_version) $$(SYNTH_EFFORT) $$($(1)_BOXES))

$$($(1)_DIR)/$(1).synth.v: $$($(1)_DIR)/synth.stamp
	@rm -f $$@
	$$(call run_stage,$$($(1)_DIR)/logs/synth.log,$$(call synthesize,$(1),$$($(1)_RTL),$$($(1)_BOXES),constraints/$(1).func.sdc,$$($(1)_DIR)))

# Floorplan, pins, grid and scan swap
$$($(1)_DIR)/floorplan.stamp: $$($(1)_DIR)/$(1).synth.v $(if $(filter rce_top,$(1)),$$(TOP_BLOCK_VIEWS)) flow-force
	$$(call content_stamp,$$@,$$< $$(FLOW_FLOORPLAN) flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl $$(wildcard flow/$(1)/power_grid.tcl) \
	  constraints/$(1).func.sdc $$($(1)_SDC) $(if $(filter rce_top,$(1)),$$(TOP_BLOCK_VIEWS)),$$(layout_version))

$$($(1)_DIR)/$(1).floorplan.odb: $$($(1)_DIR)/floorplan.stamp
	@rm -f $$@
	$$(call run_stage,$$($(1)_DIR)/logs/floorplan.log,FLOW_LEVEL=$(1) FLOW_BUILD=$$($(1)_DIR) FLOW_THREADS=$$(FLOW_THREADS) $$(call layout,flow/lib/stage_floorplan.tcl))

# Placement, scan chains and placement reports
$$($(1)_DIR)/place.stamp: $$($(1)_DIR)/$(1).floorplan.odb flow-force
	$$(call content_stamp,$$@,$$< $$(FLOW_PLACE) flow/$(1)/setup.tcl $$(wildcard flow/$(1)/place.tcl) \
	  constraints/$(1).func.sdc $$($(1)_SDC) $(if $(filter rce_top,$(1)),$$(TOP_BLOCK_VIEWS)),$$(layout_version))

$$($(1)_DIR)/$(1).placed.odb: $$($(1)_DIR)/place.stamp
	@rm -f $$@
	$$(call run_stage,$$($(1)_DIR)/logs/place.log,FLOW_LEVEL=$(1) FLOW_BUILD=$$($(1)_DIR) FLOW_THREADS=$$(FLOW_THREADS) $$(call layout,flow/lib/stage_place.tcl))

# Clock tree, port budgets after the tree and repair at both corners
$$($(1)_DIR)/cts.stamp: $$($(1)_DIR)/$(1).placed.odb flow-force
	$$(call content_stamp,$$@,$$< $$(FLOW_CTS) flow/$(1)/setup.tcl flow/$(1)/clock.tcl $$(wildcard flow/$(1)/clock_balance.tcl) \
	  constraints/$(1).func.sdc $$($(1)_SDC) $(if $(filter rce_top,$(1)),$$(TOP_BLOCK_VIEWS)),$$(layout_version))

$$($(1)_DIR)/$(1).cts.odb: $$($(1)_DIR)/cts.stamp
	@rm -f $$@
	$$(call run_stage,$$($(1)_DIR)/logs/cts.log,FLOW_LEVEL=$(1) FLOW_BUILD=$$($(1)_DIR) FLOW_THREADS=$$(FLOW_THREADS) $$(call layout,flow/lib/stage_cts.tcl))

# Global route, repair on global routes, antennas and detailed route
$$($(1)_DIR)/route.stamp: $$($(1)_DIR)/$(1).cts.odb flow-force
	$$(call content_stamp,$$@,$$< $$(FLOW_ROUTE) flow/$(1)/setup.tcl flow/$(1)/clock.tcl $$(wildcard flow/$(1)/route.tcl flow/$(1)/route_repair.tcl) \
	  constraints/$(1).func.sdc $$($(1)_SDC) $(if $(filter rce_top,$(1)),$$(TOP_BLOCK_VIEWS)),$$(layout_version))

$$($(1)_DIR)/$(1).routed.odb: $$($(1)_DIR)/route.stamp
	@rm -f $$@
	$$(call run_stage,$$($(1)_DIR)/logs/route.log,FLOW_LEVEL=$(1) FLOW_BUILD=$$($(1)_DIR) FLOW_THREADS=$$(FLOW_THREADS) \
	  FLOW_ECO_HOOKS=$$(LAYOUT_ECO_HOOKS) $$(call layout,flow/lib/stage_route.tcl))
	@grep -E "$$(layout_route_summary)" $$($(1)_DIR)/logs/route.log | tail -n 3 || true

# Timing repair on the extracted routes, and detailed route of what it
# changed
$$($(1)_DIR)/eco.stamp: $$($(1)_DIR)/$(1).routed.odb flow-force
	$$(call content_stamp,$$@,$$< $$(FLOW_ECO) flow/$(1)/setup.tcl flow/$(1)/clock.tcl \
	  $$(if $$(wildcard flow/$(1)/reroute.tcl),flow/$(1)/reroute.tcl $$(FLOW_REROUTE)) \
	  constraints/$(1).func.sdc $$($(1)_SDC) $(if $(filter rce_top,$(1)),$$(TOP_BLOCK_VIEWS)),$$(layout_version))

$$($(1)_DIR)/$(1).eco.odb: $$($(1)_DIR)/eco.stamp
	@rm -f $$@
	$$(call run_stage,$$($(1)_DIR)/logs/eco.log,FLOW_LEVEL=$(1) FLOW_BUILD=$$($(1)_DIR) FLOW_THREADS=$$(FLOW_THREADS) $$(call layout,flow/lib/stage_eco.tcl))
	@grep -E "^eco:" $$($(1)_DIR)/logs/eco.log || true
	@if [ -f flow/$(1)/reroute.tcl ]; then \
	  mv $$@ $$($(1)_DIR)/$(1).eco_repaired.odb; \
	  echo "reroute: $$($(1)_DIR)"; \
	  FLOW_LEVEL=$(1) FLOW_BUILD=$$($(1)_DIR) FLOW_THREADS=$$(FLOW_THREADS) FLOW_ECO_HOOKS=$$(LAYOUT_ECO_HOOKS) \
	    $$(call layout,flow/lib/stage_reroute.tcl) > $$($(1)_DIR)/logs/reroute.log 2>&1 || \
	    { tail -n 40 $$($(1)_DIR)/logs/reroute.log; echo "failed, see $$($(1)_DIR)/logs/reroute.log"; rm -f $$@; exit 1; }; \
	  grep -E "^reroute:" $$($(1)_DIR)/logs/reroute.log; \
	fi

# Fill, final database, DEF and netlist, parasitics of each corner and the
# final report
$$($(1)_DIR)/finish.stamp: $$($(1)_DIR)/$(1).eco.odb flow-force
	$$(call content_stamp,$$@,$$< $$(FLOW_FINISH) flow/$(1)/setup.tcl \
	  constraints/$(1).func.sdc $$($(1)_SDC) $(if $(filter rce_top,$(1)),$$(TOP_BLOCK_VIEWS)),$$(layout_version) $$(FLOW_CORNERS))

$$($(1)_DIR)/$(1).final.odb: $$($(1)_DIR)/finish.stamp
	@rm -f $$@
	$$(call run_stage,$$($(1)_DIR)/logs/finish.log,FLOW_LEVEL=$(1) FLOW_BUILD=$$($(1)_DIR) FLOW_THREADS=$$(FLOW_THREADS) $$(call layout,flow/lib/stage_finish.tcl))
	@cat $$($(1)_DIR)/reports/final_summary.txt

$$($(1)_DIR)/$(1).final.def $$($(1)_DIR)/$(1).final.v \
  $$(foreach corner,$$(FLOW_CORNERS),$$($(1)_DIR)/$(1).$$(corner).spef): $$($(1)_DIR)/$(1).final.odb

# GDS of the finished level
$$($(1)_DIR)/gds.stamp: $$($(1)_DIR)/$(1).final.def $(if $(filter rce_top,$(1)),$$(rce_top_GDS_CELLS)) flow-force
	$$(call content_stamp,$$@,$$< flow/lib/merge_gds.py flow/lib/platform.tcl \
	  $(if $(filter rce_top,$(1)),$$(rce_top_GDS_LEFS) $$(rce_top_GDS_CELLS)),$$(or $$($(1)_GDS_ALLOW_EMPTY),$$(GDS_ALLOW_EMPTY)))

$$($(1)_DIR)/$(1).gds: $$($(1)_DIR)/gds.stamp
	@rm -f $$@
	$$(call run_stage,$$($(1)_DIR)/logs/gds.log,$$(PYTHON_EXE) flow/lib/merge_gds.py \
	  --def $$($(1)_DIR)/$(1).final.def --top $(1) --tech $$(GDS_TECH) \
	  --lef $$(GDS_LEFS) $$($(1)_GDS_LEFS) --gds $$(GDS_CELLS) $$($(1)_GDS_CELLS) \
	  --allow-empty '$$(or $$($(1)_GDS_ALLOW_EMPTY),$$(GDS_ALLOW_EMPTY))' --out $$@)

# Abstract LEF and a timing view for each corner of the finished level, each
# in a session of its own. The top's views read its blocks' views.
$$($(1)_DIR)/abstract.stamp: $$($(1)_DIR)/$(1).$$($(1)_VIEW_SOURCE).odb flow-force
	$$(call content_stamp,$$@,$$< $$(if $$(filter final,$$($(1)_VIEW_SOURCE)),$$(foreach corner,$$(FLOW_CORNERS),$$($(1)_DIR)/$(1).$$(corner).spef)) \
	  $$(FLOW_ABSTRACT) flow/$(1)/setup.tcl constraints/$(1).func.sdc $$($(1)_SDC) $(if $(filter rce_top,$(1)),$$(TOP_BLOCK_VIEWS)),$$(layout_version) $$(FLOW_CORNERS) $$($(1)_VIEW_SOURCE))

$$($(1)_DIR)/$(1).lef: $$($(1)_DIR)/abstract.stamp
	@rm -f $$@ $$(foreach corner,$$(FLOW_CORNERS),$$($(1)_DIR)/$(1).$$(corner).lib $$($(1)_DIR)/$(1).$$(corner).clock)
	$$(call write_views,$(1),slow)
	$$(call write_views,$(1),fast)
	$$(call write_views,$(1),typical)

$$(foreach corner,$$(FLOW_CORNERS),$$($(1)_DIR)/$(1).$$(corner).lib $$($(1)_DIR)/$(1).$$(corner).clock): $$($(1)_DIR)/$(1).lef

# Constraints of each mode with the port budgets resolved, for the hand-off
$$($(1)_DIR)/$(1).%.sdc: $$($(1)_DIR)/$(1).final.odb constraints/$(1).%.sdc flow/lib/stage_constraints.tcl
	@rm -f $$@
	$$(call run_stage,$$($(1)_DIR)/logs/constraints_$$*.log,FLOW_LEVEL=$(1) FLOW_BUILD=$$($(1)_DIR) FLOW_THREADS=$$(FLOW_THREADS) \
	  FLOW_MODE=$$* FLOW_SDC=$$@ $$(call layout,flow/lib/stage_constraints.tcl))

# Picture of the level's last stage, drawn by OpenROAD from the DEF, then
# scaled and cut to 16 colours, which keeps it under about 100 kB
$$($(1)_DIR)/picture.stamp: $$($(1)_DIR)/$(1).$$(if $$(filter final,$$($(1)_EQ_NETLIST)),final.def,placed.odb) flow-force
	$$(call content_stamp,$$@,$$($(1)_DIR)/$(1).$$($(1)_EQ_NETLIST).def flow/lib/picture.tcl flow/lib/platform.tcl \
	  $(if $(filter rce_top,$(1)),$$(TOP_BLOCK_VIEWS)),$$($(1)_PICTURE))

doc/images/$(1).png: $$($(1)_DIR)/picture.stamp
	@mkdir -p doc/images
	@rm -f $$@
	$$(call run_stage,$$($(1)_DIR)/logs/picture.log,QT_QPA_PLATFORM=offscreen FLOW_LEVEL=$(1) \
	  FLOW_DEF=$$($(1)_DIR)/$(1).$$($(1)_EQ_NETLIST).def FLOW_PICTURE=$$@ \
	  FLOW_BLOCK_LEFS="$(if $(filter rce_top,$(1)),$$(filter %.lef,$$(TOP_BLOCK_VIEWS)))" \
	  openroad -no_splash -exit flow/lib/picture.tcl)
	@magick $$@ -resize $$($(1)_PICTURE)x -colors 16 -strip $$@

# Trial global route of the placed level, for congestion and slack
$$($(1)_DIR)/reports/groute_congestion.rpt: $$($(1)_DIR)/$(1).placed.odb flow/lib/stage_congestion.tcl
	$$(call run_stage,$$($(1)_DIR)/logs/congestion.log,FLOW_LEVEL=$(1) FLOW_BUILD=$$($(1)_DIR) FLOW_THREADS=$$(FLOW_THREADS) $$(call layout,flow/lib/stage_congestion.tcl))
	@grep -E "$$(layout_congestion_summary)" $$($(1)_DIR)/logs/congestion.log | tail -n 2

# Logic netlist of the placed level
$$($(1)_DIR)/$(1).placed.v: $$($(1)_DIR)/$(1).placed.odb flow/lib/stage_netlist.tcl
	@rm -f $$@
	$$(call run_stage,$$($(1)_DIR)/logs/netlist.log,FLOW_LEVEL=$(1) FLOW_BUILD=$$($(1)_DIR) FLOW_THREADS=$$(FLOW_THREADS) $$(call layout,flow/lib/stage_netlist.tcl))

# Equivalence of the placed netlist with the RTL. The hints come from the
# synthesis run that made the netlist, so its netlist is in the stamp too.
$(1)_EQ_PROVED := $$(or $$($(1)_EQ_STEP),$$($(1)_EQ_NETLIST))

$$($(1)_DIR)/eq/proof.stamp: $$($(1)_DIR)/$(1).$$($(1)_EQ_PROVED).v flow-force
	$$(call content_stamp,$$@,$$< $$($(1)_DIR)/$(1).synth.v $$($(1)_RTL) tools/equivalence.sh \
	  flow/lib/platform.tcl,$$(EQ_CONSTANTS) $$(EQ_REMOVED_PORTS) $$($(1)_CLOCKS) $$(EQ_BUDGET))

$$($(1)_DIR)/eq/proof/passed: $$($(1)_DIR)/eq/proof.stamp
	@rm -f $$@
	$$(call run_stage,$$($(1)_DIR)/logs/equivalence.log,$$(call prove_level,$(1),$$($(1)_RTL),$$(EQ_MACROS) $$($(1)_BOXES),$$($(1)_CLOCKS),$$($(1)_DIR)/$(1).$$($(1)_EQ_PROVED).v,$$($(1)_DIR)/eq/stages,$$($(1)_DIR)/eq/proof))
	@cat $$($(1)_DIR)/eq/proof/result.txt
	@touch $$@

# The final netlist against the step's netlist
$$($(1)_DIR)/eq/step.stamp: $$($(1)_DIR)/$(1).$$($(1)_EQ_NETLIST).v $$($(1)_DIR)/$(1).$$($(1)_EQ_STEP).v flow-force
	$$(call content_stamp,$$@,$$($(1)_DIR)/$(1).$$($(1)_EQ_NETLIST).v $$($(1)_DIR)/$(1).$$($(1)_EQ_STEP).v \
	  tools/equivalence_step.sh flow/lib/platform.tcl,$$(EQ_CONSTANTS) $$($(1)_CLOCKS) $$(EQ_BUDGET))

$$($(1)_DIR)/eq/step/passed: $$($(1)_DIR)/eq/step.stamp
	@rm -f $$@
	$$(call run_stage,$$($(1)_DIR)/logs/equivalence_step.log,$$(call prove_step,$(1),$$($(1)_DIR)/$(1).$$($(1)_EQ_STEP).v,$$($(1)_DIR)/$(1).$$($(1)_EQ_NETLIST).v,$$($(1)_CLOCKS),$$($(1)_DIR)/eq/step))
	@cat $$($(1)_DIR)/eq/step/result.txt
	@touch $$@

# The same proof on a copy with one output inverted, which must fail
# With a step, the fault is put into the final netlist of the second proof.
equivalence-fault-$(1): $$($(1)_DIR)/$(1).$$($(1)_EQ_NETLIST).v $$(if $$($(1)_EQ_STEP),$$($(1)_DIR)/$(1).$$($(1)_EQ_STEP).v)
	$$(call run_stage,$$($(1)_DIR)/logs/equivalence_fault.log,$$(if $$($(1)_EQ_STEP),$$(call prove_step,$(1),$$($(1)_DIR)/$(1).$$($(1)_EQ_STEP).v,$$($(1)_DIR)/$(1).$$($(1)_EQ_NETLIST).v,$$($(1)_CLOCKS),$$($(1)_DIR)/eq/fault,$$($(1)_FAULT)),$$(call prove_level,$(1),$$($(1)_RTL),$$(EQ_MACROS) $$($(1)_BOXES),$$($(1)_CLOCKS),$$($(1)_DIR)/$(1).$$($(1)_EQ_NETLIST).v,$$($(1)_DIR)/eq/stages,$$($(1)_DIR)/eq/fault,$$($(1)_FAULT))))
	@cat $$($(1)_DIR)/eq/fault/result.txt

# Floorplan and scan check of the placed level
check-floorplan-$(1): $$($(1)_DIR)/$(1).placed.odb
	$$(call run_stage,$$($(1)_DIR)/logs/check_floorplan.log,FLOW_LEVEL=$(1) FLOW_BUILD=$$($(1)_DIR) \
	  FLOW_DEF=$$($(1)_DIR)/$(1).placed.def \
	  FLOW_BLOCK_LEFS="$(if $(filter rce_top,$(1)),$$(filter %.lef,$$(TOP_BLOCK_VIEWS)))" \
	  openroad -no_splash -exit scripts/check_floorplan.tcl)
	@tail -n 1 $$($(1)_DIR)/logs/check_floorplan.log

.PHONY: synth-$(1) floorplan-$(1) place-$(1) abstract-$(1) picture-$(1) check-floorplan-$(1) \
        netlist-$(1) equivalence-$(1) equivalence-fault-$(1) congestion-$(1) \
        cts-$(1) route-$(1) eco-$(1) finish-$(1) gds-$(1) constraints-$(1)
congestion-$(1): $$($(1)_DIR)/reports/groute_congestion.rpt
synth-$(1): $$($(1)_DIR)/$(1).synth.v
floorplan-$(1): $$($(1)_DIR)/$(1).floorplan.odb
place-$(1): $$($(1)_DIR)/$(1).placed.odb
cts-$(1): $$($(1)_DIR)/$(1).cts.odb
route-$(1): $$($(1)_DIR)/$(1).routed.odb
eco-$(1): $$($(1)_DIR)/$(1).eco.odb
finish-$(1): $$($(1)_DIR)/$(1).final.odb
gds-$(1): $$($(1)_DIR)/$(1).gds
abstract-$(1): $$($(1)_DIR)/$(1).lef
constraints-$(1): $$(foreach mode,$$(FLOW_MODES),$$($(1)_DIR)/$(1).$$(mode).sdc)
picture-$(1): doc/images/$(1).png
netlist-$(1): $$($(1)_DIR)/$(1).placed.v
equivalence-$(1): $$($(1)_DIR)/eq/proof/passed $$(if $$($(1)_EQ_STEP),$$($(1)_DIR)/eq/step/passed)
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call level_rules,$(level))))

# ----------------------------------------------------------------------------
# Whole flow
# ----------------------------------------------------------------------------
.PHONY: synth floorplan place abstract pictures check-floorplan netlist equivalence \
        equivalence-fault congestion cts route finish gds constraints handoff
synth:           $(foreach level,$(FLOW_LEVELS),synth-$(level))
floorplan:       $(foreach level,$(FLOW_LEVELS),floorplan-$(level))
place:           $(foreach level,$(FLOW_LEVELS),place-$(level))
cts:             $(foreach level,$(FLOW_LEVELS),cts-$(level))
route:           $(foreach level,$(FLOW_LEVELS),route-$(level))
finish:          $(foreach level,$(FLOW_LEVELS),finish-$(level))
gds:             $(foreach level,$(FLOW_LEVELS),gds-$(level))
abstract:        $(foreach level,$(FLOW_LEVELS),abstract-$(level))
pictures:        $(foreach level,$(FLOW_LEVELS),picture-$(level))
constraints:     $(foreach level,$(FLOW_LEVELS),constraints-$(level))
check-floorplan: $(foreach level,$(FLOW_LEVELS),check-floorplan-$(level))
netlist:         $(foreach level,$(FLOW_LEVELS),netlist-$(level))
equivalence:     $(foreach level,$(FLOW_LEVELS),equivalence-$(level))
equivalence-fault: $(foreach level,$(FLOW_LEVELS),equivalence-fault-$(level))
congestion:      $(foreach level,$(FLOW_LEVELS),congestion-$(level))

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------
# GDS, abstract, Liberty at each corner, netlist, parasitics and the
# constraints of each mode of every level, with the sensor's views, in one
# folder for the NIC top
HANDOFF_DIR ?= $(FLOW_BUILD)/handoff

handoff: gds abstract constraints
	@rm -rf $(HANDOFF_DIR)
	@for level in $(FLOW_LEVELS); do \
	  mkdir -p $(HANDOFF_DIR)/$$level; \
	  cp $(FLOW_BUILD)/$$level/$$level.gds $(FLOW_BUILD)/$$level/$$level.lef $(FLOW_BUILD)/$$level/$$level.final.v \
	    $(foreach corner,$(FLOW_CORNERS),$(FLOW_BUILD)/$$level/$$level.$(corner).lib $(FLOW_BUILD)/$$level/$$level.$(corner).clock \
	      $(FLOW_BUILD)/$$level/$$level.$(corner).spef) \
	    $(foreach mode,$(FLOW_MODES),$(FLOW_BUILD)/$$level/$$level.$(mode).sdc) $(HANDOFF_DIR)/$$level || exit 1; \
	done
	@mkdir -p $(HANDOFF_DIR)/td_sensor
	@cp $(SENSOR_VIEWS) $(HANDOFF_DIR)/td_sensor
	@ls $(HANDOFF_DIR)/*
