# ============================================================================
# model.mk             Murphi model checks of the ordering protocol
# ============================================================================

MURPHI_SOURCE  := model/murphi
MURPHI_BUILD   := build/murphi
MURPHI_THREADS ?= 2
MURPHI_SECONDS ?= 300
RUMUR          ?= rumur
MURPHI_CC      ?= cc -O2 -mcx16

PROTOCOL_OPTIONS := --deadlock-detection stuck --pack-state off
PIPELINE_OPTIONS := --deadlock-detection off --pack-state off

# ============================================================================
# Runs that must pass
# ============================================================================
MURPHI_PASS := protocol_traffic protocol_faults protocol_ports pipeline

protocol_traffic_MODEL := order_protocol
protocol_traffic_SET   :=

protocol_faults_MODEL  := order_protocol
protocol_faults_SET    := PARK_COUNT=1 ARM_LIMIT=2 DISARM_LIMIT=0 FAULT_LIMIT=1

protocol_ports_MODEL   := order_protocol
protocol_ports_SET     := PORT_COUNT=3 PARK_COUNT=1 ARM_LIMIT=2

pipeline_MODEL         := order_pipeline
pipeline_SET           :=

# ============================================================================
# Broken variants that must fail, with the property each must break
# ============================================================================
MURPHI_FAIL := protocol_duplicate protocol_early_replay protocol_stale_beat \
               protocol_no_trigger pipeline_no_write_bypass pipeline_no_queue_bypass \
               pipeline_late_broadcast pipeline_double_lock pipeline_array_row \
               pipeline_unmerged_clears pipeline_early_arm

protocol_duplicate_MODEL     := order_protocol
protocol_duplicate_SET       := $(protocol_faults_SET) VARIANT=1
protocol_duplicate_EXPECT    := issue while the operation is locked

protocol_early_replay_MODEL  := order_protocol
protocol_early_replay_SET    := VARIANT=2
protocol_early_replay_EXPECT := replay read a beat that was not written

protocol_stale_beat_MODEL    := order_protocol
protocol_stale_beat_SET      := VARIANT=3
protocol_stale_beat_EXPECT   := beat of an earlier arm taken into a later one

protocol_no_trigger_MODEL    := order_protocol
protocol_no_trigger_SET      := VARIANT=4
protocol_no_trigger_EXPECT   := deadlock

pipeline_no_write_bypass_MODEL  := order_pipeline
pipeline_no_write_bypass_SET    := INTERNAL_CHECKS=false VARIANT=1
pipeline_no_write_bypass_EXPECT := expected is the lowest bit of the set

pipeline_no_queue_bypass_MODEL  := order_pipeline
pipeline_no_queue_bypass_SET    := INTERNAL_CHECKS=false VARIANT=2
pipeline_no_queue_bypass_EXPECT := expected is the lowest bit of the set

pipeline_late_broadcast_MODEL   := order_pipeline
pipeline_late_broadcast_SET     := INTERNAL_CHECKS=false VARIANT=3
pipeline_late_broadcast_EXPECT  := expected is the lowest bit of the set

pipeline_double_lock_MODEL      := order_pipeline
pipeline_double_lock_SET        := INTERNAL_CHECKS=false VARIANT=4
pipeline_double_lock_EXPECT     := lock taken twice

pipeline_array_row_MODEL        := order_pipeline
pipeline_array_row_SET          := INTERNAL_CHECKS=false VARIANT=5
pipeline_array_row_EXPECT       := expected is the lowest bit of the set

pipeline_unmerged_clears_MODEL  := order_pipeline
pipeline_unmerged_clears_SET    := INTERNAL_CHECKS=false VARIANT=6
pipeline_unmerged_clears_EXPECT := expected is the lowest bit of the set

pipeline_early_arm_MODEL        := order_pipeline
pipeline_early_arm_SET          := INTERNAL_CHECKS=false VARIANT=7
pipeline_early_arm_EXPECT       := no expected rank after a clear

# ============================================================================
# Build of one run: constants set, verifier generated and compiled
# ============================================================================
# Failing variants use one thread, so that the same counterexample is found
# on every run. The model copy is remade on every call and replaced only when
# it changes, so that settings given on the command line take effect.
define MURPHI_BUILD_RULES
$(MURPHI_BUILD)/$(1).m: $(MURPHI_SOURCE)/$($(1)_MODEL).m murphi-always
	@mkdir -p $(MURPHI_BUILD)
	cp $$< $$@.tmp
	@for setting in $($(1)_SET); do \
	  name=$$$${setting%%=*}; \
	  value=$$$${setting#*=}; \
	  sed -i "s/^\(  $$$$name *:\) [^;]*;/\1 $$$$value;/" $$@.tmp; \
	  grep -q "^  $$$$name *: $$$$value;" $$@.tmp || { echo "model.mk: $$$$name not set in $$@"; exit 1; }; \
	done
	@cmp -s $$@.tmp $$@ && rm $$@.tmp || mv $$@.tmp $$@

$(MURPHI_BUILD)/$(1).c: $(MURPHI_BUILD)/$(1).m
	$(RUMUR) --threads $(2) $(if $(filter order_protocol,$($(1)_MODEL)),$(PROTOCOL_OPTIONS),$(PIPELINE_OPTIONS)) --output $$@ $$<

$(MURPHI_BUILD)/$(1).bin: $(MURPHI_BUILD)/$(1).c
	$(MURPHI_CC) -o $$@ $$< -lpthread
endef

$(foreach run,$(MURPHI_PASS),$(eval $(call MURPHI_BUILD_RULES,$(run),$(MURPHI_THREADS))))
$(foreach run,$(MURPHI_FAIL),$(eval $(call MURPHI_BUILD_RULES,$(run),1)))

# ============================================================================
# Checks
# ============================================================================
.PHONY: model model-faults murphi-always $(addprefix model-,$(MURPHI_PASS)) $(addprefix model-fault-,$(MURPHI_FAIL))

murphi-always:

model: $(addprefix model-,$(MURPHI_PASS))

model-faults: $(addprefix model-fault-,$(MURPHI_FAIL))

# A time-out, a crash or an uncovered cover statement fails the run.
$(addprefix model-,$(MURPHI_PASS)): model-%: $(MURPHI_BUILD)/%.bin
	@status=0; \
	timeout $(MURPHI_SECONDS) $< > $(MURPHI_BUILD)/$*.log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(MURPHI_BUILD)/$*.log; then \
	  echo "model $*: FAILED (exit $$status), see $(MURPHI_BUILD)/$*.log"; \
	  exit 1; \
	fi; \
	echo "model $*: passed, $$(grep -E '^[[:space:]]*[0-9]+ states' $(MURPHI_BUILD)/$*.log | sed 's/^[[:space:]]*//')"

# A variant passes this check only by breaking its expected property.
$(addprefix model-fault-,$(MURPHI_FAIL)): model-fault-%: $(MURPHI_BUILD)/%.bin
	@status=0; \
	timeout $(MURPHI_SECONDS) $< > $(MURPHI_BUILD)/$*.log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q "$($*_EXPECT)" $(MURPHI_BUILD)/$*.log; then \
	  echo "model fault $*: NOT CAUGHT (exit $$status), see $(MURPHI_BUILD)/$*.log"; \
	  exit 1; \
	fi; \
	echo "model fault $*: caught, $($*_EXPECT)"
