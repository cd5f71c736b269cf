# =====================================================================
# Makefile  Protocol model checks of the region manager
# =====================================================================

BUILD   ?= $(abspath ../build/model)
RUMUR   ?= rumur
CC      ?= cc
THREADS ?= 4
TIMEOUT ?= 300

RUMUR_FLAGS = --threads $(THREADS) --pack-state off --quiet
CFLAGS      = -O2 -mcx16

SCOPES = 1 2 3

# Held-line bounds of the pipeline model runs: the RTL's 32, which writes
# reach for a demotion, and 4, which writes also reach for a write-out
HOLD_LIMITS = 32 4

# Design decisions that each model can reverse, with the scope that
# shows the hazard, for the hazards target
MESSAGE_HAZARDS = 1:HOLD_ENGINE_ON_WRITE 1:SERVE_AFTER_LENGTH_CHECK 1:REPLACE_FETCH \
                  2:DRAIN_BEFORE_NEXT 3:COMPLETE_SPLIT_WRITE 3:RELEASE_AFTER_TABLE_WRITE \
                  3:WAIT_FOR_ENGINE_ABORT 3:TAG_EPOCH
PIPELINE_HAZARDS = 32:HOLD_ENGINE_ON_WRITE 32:HOLD_SWITCH_ON_WRITE 32:REPLAY_AT_SWITCH \
                   32:JOIN_WAITING_REPLAY 32:SPACE_HOST_ACCESSES 32:RECORD_FILL_WAY \
                   32:WRITE_WAITS_WRITE_OUT 32:REPLAY_NEEDS_ENTRY 32:SPARE_QUEUE_ENTRY \
                   32:CANCEL_HELD_DEMOTION 4:RESERVE_HELD_LINE 4:REPLAY_RESERVED_WRITE

.PHONY: all trm_messages trm_pipeline hazards clean
.SECONDARY:

all: trm_messages trm_pipeline

# ---------------------------------------------------------------------
# Model runs
# ---------------------------------------------------------------------

trm_messages: $(foreach s,$(SCOPES),$(BUILD)/trm_messages_scope$(s))
	@for s in $(SCOPES); do \
	  sh ./run_model $(BUILD)/trm_messages_scope$$s $(TIMEOUT) || exit 1; \
	done

trm_pipeline: $(foreach h,$(HOLD_LIMITS),$(BUILD)/trm_pipeline_hold$(h))
	@for h in $(HOLD_LIMITS); do \
	  sh ./run_model $(BUILD)/trm_pipeline_hold$$h $(TIMEOUT) || exit 1; \
	done

# ---------------------------------------------------------------------
# Verifiers
# ---------------------------------------------------------------------

$(BUILD):
	mkdir -p $@

$(BUILD)/trm_messages_scope%.m: trm_messages.m | $(BUILD)
	sed 's/^  SCOPE *: 1;/  SCOPE         : $*;/' $< > $@
	grep -q '^  SCOPE *: $*;' $@

$(BUILD)/trm_messages_scope%.c: $(BUILD)/trm_messages_scope%.m
	$(RUMUR) $(RUMUR_FLAGS) --deadlock-detection stuck --output $@ $<

$(BUILD)/trm_pipeline_hold%.m: trm_pipeline.m | $(BUILD)
	sed 's/^  HOLD_LIMIT *: 32;/  HOLD_LIMIT   : $*;/' $< > $@
	grep -q '^  HOLD_LIMIT *: $*;' $@

$(BUILD)/trm_pipeline_hold%.c: $(BUILD)/trm_pipeline_hold%.m
	$(RUMUR) $(RUMUR_FLAGS) --deadlock-detection stuttering --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# ---------------------------------------------------------------------
# Hazards: every decision reversed must give a counterexample
# ---------------------------------------------------------------------

hazards: | $(BUILD)
	@for h in $(MESSAGE_HAZARDS); do \
	  s=$${h%%:*}; d=$${h#*:}; \
	  sed -e 's/^  SCOPE *: 1;/  SCOPE         : '$$s';/' \
	      -e 's/^\(  '$$d' *: \)true;/\1false;/' trm_messages.m > $(BUILD)/hazard_$$d.m; \
	  grep -q "^  $$d *: false;" $(BUILD)/hazard_$$d.m || { echo "no decision $$d"; exit 1; }; \
	  $(RUMUR) $(RUMUR_FLAGS) --deadlock-detection stuck --output $(BUILD)/hazard_$$d.c $(BUILD)/hazard_$$d.m || exit 1; \
	  $(CC) $(CFLAGS) -o $(BUILD)/hazard_$$d $(BUILD)/hazard_$$d.c -lpthread || exit 1; \
	  sh ./run_model $(BUILD)/hazard_$$d $(TIMEOUT) expect-error || exit 1; \
	done
	@for h in $(PIPELINE_HAZARDS); do \
	  l=$${h%%:*}; d=$${h#*:}; \
	  sed -e 's/^  HOLD_LIMIT *: 32;/  HOLD_LIMIT   : '$$l';/' \
	      -e 's/^\(  '$$d' *: \)true;/\1false;/' trm_pipeline.m > $(BUILD)/hazard_pipeline_$$d.m; \
	  grep -q "^  $$d *: false;" $(BUILD)/hazard_pipeline_$$d.m || { echo "no decision $$d"; exit 1; }; \
	  $(RUMUR) $(RUMUR_FLAGS) --deadlock-detection stuttering --output $(BUILD)/hazard_pipeline_$$d.c $(BUILD)/hazard_pipeline_$$d.m || exit 1; \
	  $(CC) $(CFLAGS) -o $(BUILD)/hazard_pipeline_$$d $(BUILD)/hazard_pipeline_$$d.c -lpthread || exit 1; \
	  sh ./run_model $(BUILD)/hazard_pipeline_$$d $(TIMEOUT) expect-error || exit 1; \
	done

clean:
	rm -rf $(BUILD)
