# Murphi protocol models (rumur), run outside CI

MODEL_SOURCE := formal/murphi
MODEL_BUILD := build/model
MODEL_RUNS := ring ring-steal slots slots-decoder deque
MODEL_TIMEOUT := 300
RUMUR := rumur
RUMUR_FLAGS := --threads 2 --pack-state off
MODEL_CC := cc
MODEL_CFLAGS := -O2 -mcx16

# Broken rules that must each be caught, as run:FAULT:property
MODEL_FAULTS := \
	ring:1:config-round \
	ring:7:config-order \
	ring:8:decoder-gap \
	ring:9:atomic \
	ring:10:exactly-once \
	ring:11:ring-lap \
	ring:13:cover-neighbour \
	ring:14:config-order \
	ring-steal:3:kept-slot \
	ring-steal:4:probe-queue \
	slots:1:mark-return \
	slots:2:inject-wait \
	slots:3:ring-lap \
	slots:4:reservation \
	slots:5:cover-three-marks \
	slots:9:cover-marked-fill \
	slots-decoder:6:inject-wait \
	slots-decoder:7:mark-return \
	slots-decoder:8:inject-wait \
	slots-decoder:10:ring-lap \
	deque:1:exactly-once \
	deque:2:race \
	deque:3:lifo \
	deque:4:case-3 \
	deque:6:case-3 \
	deque:7:case-3 \
	deque:8:atomic \
	deque:9:pop-rate \
	deque:10:push-loss \
	deque:11:exactly-once \
	deque:12:dist-wait \
	deque:13:case-3 \
	deque:14:case-3 \
	deque:15:cover-last-entry \
	deque:16:dist-wait

.PHONY: model model-faults
.SECONDARY:

model: $(MODEL_RUNS:%=$(MODEL_BUILD)/%.log)

$(MODEL_BUILD)/ring.m: $(MODEL_SOURCE)/ring.m
	mkdir -p $(MODEL_BUILD)
	cp $< $@

$(MODEL_BUILD)/deque.m: $(MODEL_SOURCE)/deque.m
	mkdir -p $(MODEL_BUILD)
	cp $< $@

$(MODEL_BUILD)/slots.m: $(MODEL_SOURCE)/slots.m
	mkdir -p $(MODEL_BUILD)
	cp $< $@

# Steal setting: no configuration writes, a second plain descriptor
$(MODEL_BUILD)/ring-steal.m: $(MODEL_SOURCE)/ring.m
	mkdir -p $(MODEL_BUILD)
	sed -e 's/^  WRITES: 2;$$/  WRITES: 0;/' -e 's/^  DESCRIPTORS: 2;$$/  DESCRIPTORS: 3;/' $< > $@
	grep -q '^  WRITES: 0;' $@
	grep -q '^  DESCRIPTORS: 3;' $@

# Decoder setting: the decoder loads flits, every tile sends as far as it can
$(MODEL_BUILD)/slots-decoder.m: $(MODEL_SOURCE)/slots.m
	mkdir -p $(MODEL_BUILD)
	sed -e 's/^  DECODER: 0;$$/  DECODER: 1;/' -e 's/^  TRAFFIC: 0;$$/  TRAFFIC: 1;/' $< > $@
	grep -q '^  DECODER: 1;' $@
	grep -q '^  TRAFFIC: 1;' $@

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# A time-out, a crash or a missing summary line fails the target.
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.bin
	timeout $(MODEL_TIMEOUT) $(abspath $<) > $@.part 2>&1 || { tail -40 $@.part; exit 1; }
	grep -q 'No error found' $@.part
	grep -A2 'State Space Explored' $@.part | tail -1
	mv $@.part $@

# Each fault runs on one thread, so the breadth-first search reports the shortest trace.
model-faults: $(MODEL_RUNS:%=$(MODEL_BUILD)/%.m)
	mkdir -p $(MODEL_BUILD)/faults
	@set -e; for item in $(MODEL_FAULTS); do \
	  run=$${item%%:*}; rest=$${item#*:}; fault=$${rest%%:*}; property=$${rest#*:}; \
	  variant=$(abspath $(MODEL_BUILD))/faults/$$run-$$fault; \
	  sed 's/^  FAULT: 0;$$/  FAULT: '$$fault';/' $(MODEL_BUILD)/$$run.m > $$variant.m; \
	  grep -q "^  FAULT: $$fault;" $$variant.m; \
	  $(RUMUR) --threads 1 --pack-state off --output $$variant.c $$variant.m; \
	  $(MODEL_CC) $(MODEL_CFLAGS) -o $$variant.bin $$variant.c -lpthread; \
	  if timeout $(MODEL_TIMEOUT) $$variant.bin > $$variant.log 2>&1; then \
	    echo "$$run fault $$fault: not caught"; exit 1; \
	  fi; \
	  if ! grep -qE "[\" ]$$property:" $$variant.log; then \
	    echo "$$run fault $$fault: failed without $$property"; grep -m3 -i 'failed\|error' $$variant.log; exit 1; \
	  fi; \
	  echo "$$run fault $$fault: $$(grep -m1 -E "[\" ]$$property:" $$variant.log)"; \
	done
