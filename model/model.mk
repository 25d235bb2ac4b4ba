# Murphi models of the slot protocol, the bank write path, the unit pool and the unit map

MODEL_OUT := build/model
MURPHI_SRC := model/murphi
RUMUR_FLAGS := --threads 4
CHECK_LIMIT := 300
# Virtual memory cap of a checker, in KiB
CHECK_MEMORY := 6000000
# A seen set sized for the three-slot run, so it is never rehashed
POOL3_FLAGS := --set-capacity 268435456 --pack-state off
MAP_FLAGS := --pack-state off

# Planted faults: each variant must end in an error
MODEL_FAULTS := \
	slot_protocol:WAIT_ACK_LOW \
	slot_protocol:QUIET_AFTER_RESET \
	slot_protocol:ACK_HAS_RESET \
	write_path:BUG_MERGE_TAKEN \
	write_path:BUG_SAME_CYCLE_RANK \
	write_path:BUG_FENCE_QUEUE_ONLY \
	write_path:BUG_NO_WR_FORWARD \
	unit_pool:FILL_ORDER_RULE \
	unit_pool:BUG_ADMIT_AT_ONCE \
	unit_pool:BUG_RETURN_BEFORE_READ \
	unit_pool:BUG_DETECTOR_ANY_ORDER \
	unit_pool:BUG_REGRANT_HELD_PAIR \
	unit_pool:BUG_IDLE_BEFORE_RETURN \
	unit_pool3:BUG_DETECTOR_ANY_ORDER \
	unit_pool3:BUG_DETECTOR_FRONT_ONLY \
	unit_map:BUG_NO_P3_ANSWER \
	unit_map:BUG_P3_ANY_SLOT \
	unit_map:BUG_LANE_ANY_SLOT \
	unit_map:BUG_TABLE_WRITE_LATE \
	unit_map:BUG_ADMIT_SHARES_FREE \
	unit_map:BUG_HIT_GRANTS \
	unit_map:BUG_REFUSAL_KEEPS_ASKED \
	unit_map:BUG_SKID_FIRST \
	unit_map:BUG_GRANT_TO_DRAIN \
	unit_map:BUG_NO_BACKPRESSURE \
	unit_map:BUG_RETURN_FREES_EARLY \
	unit_map:BUG_ANSWER_ONE_LANE

.PHONY: model model-faults

model: $(MODEL_OUT)/slot_protocol.ok $(MODEL_OUT)/write_path.ok $(MODEL_OUT)/write_path_pattern1.ok \
	$(MODEL_OUT)/unit_pool.ok $(MODEL_OUT)/unit_pool3.ok $(MODEL_OUT)/unit_map.ok

$(MODEL_OUT)/write_path_pattern1.m: $(MURPHI_SRC)/write_path.m
	@mkdir -p $(MODEL_OUT)
	sed 's/^  PATTERN: 0;/  PATTERN: 1;/' $< > $@

# Three slots, with the home unit rule and dead data abstracted. The reset is left out because it only returns to the start state.
$(MODEL_OUT)/unit_pool3.m: $(MURPHI_SRC)/unit_pool.m
	@mkdir -p $(MODEL_OUT)
	sed -e 's/^  SLOTS: 2;/  SLOTS: 3;/' -e 's/^  RESETS: 1;/  RESETS: 0;/' \
	  -e 's/^  ANY_FREE_UNIT: false;/  ANY_FREE_UNIT: true;/' \
	  -e 's/^  DROP_DEAD_DATA: false;/  DROP_DEAD_DATA: true;/' $< > $@

$(MODEL_OUT)/%.m: $(MURPHI_SRC)/%.m
	@mkdir -p $(MODEL_OUT)
	@cp $< $@

# The write path stops in a finished state on purpose, so only a state with no rule enabled counts as a deadlock.
$(MODEL_OUT)/write_path.c $(MODEL_OUT)/write_path_pattern1.c: RUMUR_EXTRA = --deadlock-detection stuck
$(MODEL_OUT)/unit_pool3.c: RUMUR_EXTRA = $(POOL3_FLAGS)
$(MODEL_OUT)/unit_pool3.ok: CHECK_LIMIT = 600
$(MODEL_OUT)/unit_map.c: RUMUR_EXTRA = $(MAP_FLAGS)

$(MODEL_OUT)/%.c: $(MODEL_OUT)/%.m
	rumur $(RUMUR_FLAGS) $(RUMUR_EXTRA) $< --output $@

$(MODEL_OUT)/%.bin: $(MODEL_OUT)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

$(MODEL_OUT)/%.ok: $(MODEL_OUT)/%.bin
	@echo "checking $*"
	@rm -f $@
	@ulimit -v $(CHECK_MEMORY); timeout $(CHECK_LIMIT) ./$< > $(MODEL_OUT)/$*.log 2>&1; status=$$?; \
	  tail -4 $(MODEL_OUT)/$*.log; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_OUT)/$*.log; then \
	    echo "FAIL $* (see $(MODEL_OUT)/$*.log)"; exit 1; fi
	@touch $@
	@echo "PASS $*"

# Each variant is made from the model as checked, so a three-slot fault keeps the three-slot settings
model-faults: $(MODEL_OUT)/slot_protocol.m $(MODEL_OUT)/write_path.m $(MODEL_OUT)/unit_pool.m \
	$(MODEL_OUT)/unit_pool3.m $(MODEL_OUT)/unit_map.m
	@mkdir -p $(MODEL_OUT)/faults
	@for fault in $(MODEL_FAULTS); do \
	  name=$${fault%%:*}; flag=$${fault#*:}; out=$(MODEL_OUT)/faults/$$name-$$flag; \
	  extra=""; [ $$name = write_path ] && extra="--deadlock-detection stuck"; \
	  [ $$name = unit_pool3 ] && extra="$(POOL3_FLAGS)"; \
	  [ $$name = unit_map ] && extra="$(MAP_FLAGS)"; \
	  sed -e "s/^  $$flag: true;/  $$flag: false;/;t" -e "s/^  $$flag: false;/  $$flag: true;/" \
	    $(MODEL_OUT)/$$name.m > $$out.m; \
	  rumur $(RUMUR_FLAGS) $$extra $$out.m --output $$out.c > /dev/null && \
	  cc -O2 -mcx16 -o $$out.bin $$out.c -lpthread || exit 1; \
	  (ulimit -v $(CHECK_MEMORY); timeout $(CHECK_LIMIT) ./$$out.bin > $$out.log 2>&1); \
	  message=$$(grep -A2 "error trace for" $$out.log | tail -1 | sed 's/^[[:space:]]*//'); \
	  if [ -n "$$message" ]; then echo "caught $$name $$flag: $$message"; \
	  else echo "MISSED $$name $$flag"; exit 1; fi; \
	done
