# Murphi models of the tag ring and the scoreboard pipeline

BUILD := $(abspath $(CURDIR)/../../build/murphi)
RUN := sh $(CURDIR)/run_model.sh
export RUMUR ?= rumur
export THREADS ?= 2
export TIME_LIMIT ?= 300

# Liveness replaces the deadlock search in the message model, because a host
# that has sent its last command legitimately stops there.
TAG_RING_OPTIONS := --deadlock-detection off

TAG_RING_VARIANTS := \
	tag_ring.skip_no_lost \
	tag_ring.keep_held \
	tag_ring.any_order \
	tag_ring.two_resets \
	tag_ring.port_beats_4 \
	tag_ring.host_quiet

SCOREBOARD_VARIANTS := \
	scoreboard_pipe.no_pending \
	scoreboard_pipe.split_dispatch \
	scoreboard_pipe.keep_done \
	scoreboard_pipe.last_slot \
	scoreboard_pipe.first_slot \
	scoreboard_pipe.slow_head \
	scoreboard_pipe.no_pacing

TARGETS := tag_ring scoreboard_pipe $(TAG_RING_VARIANTS) $(SCOREBOARD_VARIANTS)

.PHONY: all check seeded tools $(TARGETS)
.NOTPARALLEL:

all:
	@status=0; \
	for target in $(TARGETS); do \
		$(MAKE) --no-print-directory -s $$target || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "model: all passed"; else echo "model: FAILED"; fi; \
	exit $$status

check: tag_ring scoreboard_pipe

seeded: $(TAG_RING_VARIANTS) $(SCOREBOARD_VARIANTS)

tools:
	command -v $(RUMUR) >/dev/null 2>&1 || apt-get install -y rumur

# checked models
tag_ring:
	@$(RUN) $@ tag_ring.m $(BUILD) pass '' $(TAG_RING_OPTIONS)

scoreboard_pipe:
	@$(RUN) $@ scoreboard_pipe.m $(BUILD) pass

# seeded faults and host rules switched off, each must fail with its own error
tag_ring.skip_no_lost: EDIT = s/BUG_SKIP_NO_LOST : false/BUG_SKIP_NO_LOST : true/
tag_ring.skip_no_lost: EXPECT = read of undefined value in status
tag_ring.keep_held: EDIT = s/BUG_KEEP_HELD : false/BUG_KEEP_HELD : true/
tag_ring.keep_held: EXPECT = search result from another command
tag_ring.any_order: EDIT = s/BUG_ANY_ORDER : false/BUG_ANY_ORDER : true/
tag_ring.any_order: EXPECT = invariant "only tags in flight are pending" failed
tag_ring.two_resets: EDIT = s/HOST_ONE_RESET_PER_ACCEPT : true/HOST_ONE_RESET_PER_ACCEPT : false/
tag_ring.two_resets: EXPECT = a command sent in tag order was dropped
tag_ring.port_beats_4: EDIT = s/PORT_BEATS : 3;/PORT_BEATS : 4;/
tag_ring.port_beats_4: EXPECT = a command sent in tag order was dropped
tag_ring.host_quiet: EDIT = s/HOST_SENDS_AFTER_RESET : true/HOST_SENDS_AFTER_RESET : false/
tag_ring.host_quiet: EXPECT = liveness property "host gets every answer" violated

$(TAG_RING_VARIANTS):
	@$(RUN) $@ tag_ring.m $(BUILD) '$(EXPECT)' '$(EDIT)' $(TAG_RING_OPTIONS)

scoreboard_pipe.no_pending: EDIT = s/BUG_NO_PENDING : false/BUG_NO_PENDING : true/
scoreboard_pipe.no_pending: EXPECT = an idle tag, or one retired already, retires
scoreboard_pipe.split_dispatch: EDIT = s/BUG_SPLIT_DISPATCH : false/BUG_SPLIT_DISPATCH : true/
scoreboard_pipe.split_dispatch: EXPECT = a tag retires before all its lookups are written
scoreboard_pipe.keep_done: EDIT = s/BUG_KEEP_DONE : false/BUG_KEEP_DONE : true/
scoreboard_pipe.keep_done: EXPECT = a lookup for a tag that expects no more on this engine
scoreboard_pipe.last_slot: EDIT = s/BUG_LAST_SLOT : false/BUG_LAST_SLOT : true/
scoreboard_pipe.last_slot: EXPECT = read of undefined value in gather
scoreboard_pipe.first_slot: EDIT = s/BUG_FIRST_SLOT : false/BUG_FIRST_SLOT : true/
scoreboard_pipe.first_slot: EXPECT = the merge reads a word that misses some lookups of the engine
scoreboard_pipe.slow_head: EDIT = s/BUG_SLOW_HEAD : false/BUG_SLOW_HEAD : true/
scoreboard_pipe.slow_head: EXPECT = the head tag is ready and the bus is free, but it does not retire
scoreboard_pipe.no_pacing: EDIT = s/BUG_NO_PACING : false/BUG_NO_PACING : true/
scoreboard_pipe.no_pacing: EXPECT = a response starts while the previous one still needs beat 1

$(SCOREBOARD_VARIANTS):
	@$(RUN) $@ scoreboard_pipe.m $(BUILD) '$(EXPECT)' '$(EDIT)'
