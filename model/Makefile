# Protocol models, checked with rumur outside CI

BUILD ?= /var/cache/bardolino/work/model
RUMUR ?= rumur
CC ?= cc
THREADS ?= 3
LIMIT ?= 300
CFLAGS_MODEL = -O2 -DNDEBUG -mcx16

# Copy lifecycle runs: at most one kind of disruptive event each, and with an event the second
# packet is cut to one cell. The expedite runs have a third packet, one more than the expedite
# places, and neither an event nor the idle resynchronization. At three queues every packet has one
# cell, the first has a fanout of at most two and the others of one. A queue keeps a credit for an
# expedited pick behind two of its own cells only with a window of three cells, hence the last run.
COPY_RUNS = base core-reset credit-loss fabric-restart wire-loss link-reset flush \
            expedite-three-queues expedite-two-queues barrier-window-three
copy_base =
copy_core-reset = CORE_RESET=true DELAYED_COMPLETIONS=true IDLE_RESYNC=false LATER_CELLS_MAX=1
copy_credit-loss = CREDIT_LOSS=true IDLE_RESYNC=false LATER_CELLS_MAX=1
copy_fabric-restart = FABRIC_RESTART=true IDLE_RESYNC=false LATER_CELLS_MAX=1
copy_wire-loss = WIRE_LOSS=true LATER_CELLS_MAX=1
copy_link-reset = LINK_RESET=true IDLE_RESYNC=false LATER_CELLS_MAX=1
copy_flush = FLUSH=true DELAYED_COMPLETIONS=true IDLE_RESYNC=false LATER_CELLS_MAX=1
copy_expedite-three-queues = QUEUES=3 PACKETS=3 DESCRIPTORS=3 PAGES=3 ENTRIES=5 \
                             CELLS_MAX=1 LATER_CELLS_MAX=1 FANOUT_MAX=2 LATER_FANOUT_MAX=1 IDLE_RESYNC=false
copy_expedite-two-queues = PACKETS=3 DESCRIPTORS=3 PAGES=3 LATER_CELLS_MAX=1 IDLE_RESYNC=false
copy_barrier-window-three = WINDOW=3

# Reference-count pipeline runs
REFCOUNT_RUNS = two-banks three-descriptors
refcount_two-banks =
refcount_three-descriptors = DESCRIPTORS=3 FANOUT_MAX=2

# Bug variants (a sed script each) and the failure that each must report first
BUGS = next-after-count no-history flush-releases-requested expedite-out-of-order expedite-behind-ordinary \
       no-barrier barrier-youngest-first barrier-newest-only
bug_model_next-after-count = copy_lifecycle
bug_expect_next-after-count = next pointer followed before it was written
bug_model_no-history = refcount_pipeline
bug_expect_no-history = count underflow
bug_model_flush-releases-requested = copy_lifecycle
bug_expect_flush-releases-requested = reference count equals the copies that hold it
bug_model_expedite-out-of-order = copy_lifecycle
bug_expect_expedite-out-of-order = cell overtook an older cell of its queue
bug_model_expedite-behind-ordinary = copy_lifecycle
bug_expect_expedite-behind-ordinary = cell overtook an older cell of its queue
bug_model_no-barrier = copy_lifecycle
bug_expect_no-barrier = cell overtook an older cell of its queue
bug_model_barrier-youngest-first = copy_lifecycle
bug_expect_barrier-youngest-first = cell overtook an older cell of its queue
bug_model_barrier-newest-only = copy_lifecycle
bug_expect_barrier-newest-only = cell overtook an older cell of its queue

# Further variants, each showing why a rule is needed
VARIANTS = no-guard no-expedite-hold history-two read-stage-zero flush-before-reads \
           no-reset-cut reset-cut-before-reads reset-cut-without-hold barrier-cleared-by-reset barrier-kept-after-reset \
           flush-voids-committed void-before-drain
variant_model_no-guard = copy_lifecycle
variant_set_no-guard = $(copy_core-reset) GUARD=false
variant_expect_no-guard = sent count within the grant
variant_model_no-expedite-hold = copy_lifecycle
variant_set_no-expedite-hold = HOLD_AFTER_EXPEDITE=false
variant_expect_no-expedite-hold = descriptor freed while a copy still needs it
variant_model_flush-before-reads = copy_lifecycle
variant_set_flush-before-reads = $(copy_flush) FLUSH_WAITS_FOR_READS=false
variant_expect_flush-before-reads = descriptor freed while a copy still needs it
variant_model_no-reset-cut = copy_lifecycle
variant_set_no-reset-cut = $(copy_link-reset) LINK_RESET_CUTS=false
variant_expect_no-reset-cut = copy goes on after cells it lost
variant_model_reset-cut-before-reads = copy_lifecycle
variant_set_reset-cut-before-reads = $(copy_link-reset) RESET_CUT_AFTER_READS=false
variant_expect_reset-cut-before-reads = descriptor freed while a copy still needs it
variant_model_reset-cut-without-hold = copy_lifecycle
variant_set_reset-cut-without-hold = $(copy_link-reset) RESET_CUT_HOLDS_PICKS=false
variant_expect_reset-cut-without-hold = copy goes on after cells it lost
variant_model_barrier-cleared-by-reset = copy_lifecycle
variant_set_barrier-cleared-by-reset = $(copy_core-reset) BARRIER_CLEARED_BY_RESET=true FLUSH_VOIDS_BARRIERS=false
variant_expect_barrier-cleared-by-reset = cell overtook an older cell of its queue
variant_model_barrier-kept-after-reset = copy_lifecycle
variant_set_barrier-kept-after-reset = $(copy_core-reset) FLUSH_VOIDS_BARRIERS=false
variant_expect_barrier-kept-after-reset = every copy leaves and every page returns
variant_model_flush-voids-committed = copy_lifecycle
variant_set_flush-voids-committed = $(copy_core-reset) VOID_COMMITTED=true
variant_expect_flush-voids-committed = cell overtook an older cell of its queue
variant_model_void-before-drain = copy_lifecycle
variant_set_void-before-drain = $(copy_core-reset) VOID_AFTER_DRAIN=false
variant_expect_void-before-drain = cell overtook an older cell of its queue
variant_model_history-two = refcount_pipeline
variant_set_history-two = HISTORY_DEPTH=2
variant_expect_history-two = RAM word read while the same word was written
variant_model_read-stage-zero = refcount_pipeline
variant_set_read-stage-zero = READ_STAGE=0
variant_expect_read-stage-zero = RAM word read while the same word was written

COPY_TARGETS = $(addprefix copy-lifecycle-,$(COPY_RUNS))
REFCOUNT_TARGETS = $(addprefix refcount-pipeline-,$(REFCOUNT_RUNS))
BUG_TARGETS = $(addprefix bug-,$(BUGS))
VARIANT_TARGETS = $(addprefix variant-,$(VARIANTS))

# one run at a time, because each is timed and uses THREADS cores
.NOTPARALLEL:

.PHONY: all copy-lifecycle refcount-pipeline bugs variants clean
.PHONY: $(COPY_TARGETS) $(REFCOUNT_TARGETS) $(BUG_TARGETS) $(VARIANT_TARGETS)

all: copy-lifecycle refcount-pipeline bugs
copy-lifecycle: $(COPY_TARGETS)
refcount-pipeline: $(REFCOUNT_TARGETS)
bugs: $(BUG_TARGETS)
variants: $(VARIANT_TARGETS)

# write $(BUILD)/$(1).m from model $(2) with constants NAME=value $(3) and sed script $(4), then
# generate, compile and run it on $(5) threads; every constant must be found and set
define build
	@mkdir -p $(BUILD)
	@cp $(2).m $(BUILD)/$(1).m
	@for setting in $(3); do \
	  name=$${setting%%=*}; value=$${setting#*=}; \
	  sed -i "s/^  $$name: [^;]*;/  $$name: $$value;/" $(BUILD)/$(1).m; \
	  grep -q "^  $$name: $$value;" $(BUILD)/$(1).m || { echo "$(1): no constant $$name"; exit 1; }; \
	done
	@$(if $(4),cp $(BUILD)/$(1).m $(BUILD)/$(1).clean.m; sed -i -f $(4) $(BUILD)/$(1).m; \
	  if cmp -s $(BUILD)/$(1).m $(BUILD)/$(1).clean.m; then echo "$(1): $(4) changed nothing"; exit 1; fi)
	$(RUMUR) -q --threads $(5) --pack-state off \
	  $(if $(filter copy_lifecycle,$(2)),--deadlock-detection stuck) -o $(BUILD)/$(1).c $(BUILD)/$(1).m
	$(CC) $(CFLAGS_MODEL) -o $(BUILD)/$(1) $(BUILD)/$(1).c -lpthread
	@echo "$(1): checking, at most $(LIMIT) s"; start=$$(date +%s); status=0; \
	timeout $(LIMIT) $(BUILD)/$(1) > $(BUILD)/$(1).log 2>&1 || status=$$?; \
	echo "$$status $$(( $$(date +%s) - start ))" > $(BUILD)/$(1).status
endef

# a good run ends with no error; a time-out, an error or a cover never hit fails
define judge_pass
	read status seconds < $(BUILD)/$(1).status; \
	summary=$$(grep -E 'states, .* rules fired' $(BUILD)/$(1).log | tr -d '\t' | sed 's/\.$$//'); \
	if [ "$$status" -eq 0 ] && grep -q 'No error found' $(BUILD)/$(1).log; then \
	  echo "$(1): pass, $$summary, $$seconds s wall"; \
	else \
	  echo "$(1): FAIL, exit $$status after $$seconds s"; \
	  grep -E 'failed|violated|deadlock|not hit|error' $(BUILD)/$(1).log | grep -v 'thread' | head -5; \
	  exit 1; \
	fi
endef

# a bug variant must stop on the expected property, not on a time-out or another error
define judge_caught
	read status seconds < $(BUILD)/$(1).status; \
	summary=$$(grep -E 'states, .* rules fired' $(BUILD)/$(1).log | tr -d '\t' | sed 's/\.$$//'); \
	first=$$(grep -m1 -E 'Assertion failed|invariant .* failed|liveness .* violated|deadlock|undefined value|overflow' \
	  $(BUILD)/$(1).log | tr -d '\t'); \
	if [ "$$status" -eq 1 ] && echo "$$first" | grep -qF '$(2)'; then \
	  echo "$(1): caught, $$first, $$summary"; \
	else \
	  echo "$(1): NOT CAUGHT, exit $$status after $$seconds s, first error: $$first"; \
	  exit 1; \
	fi
endef

$(COPY_TARGETS): copy-lifecycle-%:
	$(call build,copy_lifecycle-$*,copy_lifecycle,$(copy_$*),,$(THREADS))
	@$(call judge_pass,copy_lifecycle-$*)

$(REFCOUNT_TARGETS): refcount-pipeline-%:
	$(call build,refcount_pipeline-$*,refcount_pipeline,$(refcount_$*),,$(THREADS))
	@$(call judge_pass,refcount_pipeline-$*)

# one thread, so that the first counterexample is the same on every run
$(BUG_TARGETS): bug-%:
	$(call build,bug-$*,$(bug_model_$*),,bugs/$*.sed,1)
	@$(call judge_caught,bug-$*,$(bug_expect_$*))

$(VARIANT_TARGETS): variant-%:
	$(call build,variant-$*,$(variant_model_$*),$(variant_set_$*),,1)
	@$(call judge_caught,variant-$*,$(variant_expect_$*))

clean:
	rm -rf $(BUILD)
