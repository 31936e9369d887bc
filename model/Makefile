# =============================================================================
# Makefile : build and run the Murphi models
# =============================================================================

BUILD  ?= ../build/model
RUMUR  ?= rumur
CC     ?= cc
CFLAGS := -O2 -mcx16
LIBS   := -lpthread

# Models that must pass
MODELS := pipeline-2bank pipeline-3bank protocol-legal protocol-faulty-2tag protocol-faulty-3tag

# Models that must fail with the given message
FAILING := pipeline-no-window pipeline-short-window protocol-old-rewrite

# Variants: source, constants set, covers dropped, threads, expected failure
SRC_pipeline-2bank         := tracker_pipeline.m
SET_pipeline-2bank         := TAGS=3 BANKS=2

SRC_pipeline-3bank         := tracker_pipeline.m
SET_pipeline-3bank         := TAGS=3 BANKS=3

SRC_protocol-legal         := snoop_protocol.m
SET_protocol-legal         := TAGS=3 FAULT_BUDGET=0
DROP_protocol-legal        := cover

SRC_protocol-faulty-2tag   := snoop_protocol.m
SET_protocol-faulty-2tag   := TAGS=2

SRC_protocol-faulty-3tag   := snoop_protocol.m
SET_protocol-faulty-3tag   := TAGS=3

SRC_pipeline-no-window     := tracker_pipeline.m
SET_pipeline-no-window     := TAGS=1 FAULT_BUDGET=1 STALE_WINDOW=0
THREADS_pipeline-no-window := 1
EXPECT_pipeline-no-window  := response passed against another snoop

SRC_pipeline-short-window     := tracker_pipeline.m
SET_pipeline-short-window     := TAGS=1 FAULT_BUDGET=1 STALE_WINDOW=1
THREADS_pipeline-short-window := 1
EXPECT_pipeline-short-window  := response passed against another snoop

SRC_protocol-old-rewrite     := snoop_protocol.m
SET_protocol-old-rewrite     := TAGS=2 REWRITE_LINE=false
THREADS_protocol-old-rewrite := 1
EXPECT_protocol-old-rewrite  := home received an answer naming another line

SRC_protocol-fabric-error     := snoop_protocol.m
SET_protocol-fabric-error     := TAGS=2 FAULT_BUDGET=0 FABRIC_ERRORS=true
DROP_protocol-fabric-error    := cover
THREADS_protocol-fabric-error := 1
EXPECT_protocol-fabric-error  := open snoop with no answer owed or in flight

SRC_pipeline-gap0          := tracker_pipeline.m
SET_pipeline-gap0          := TAGS=3 BANKS=2 LEGAL_GAP=0

.PHONY: all no-stale fabric-error margin clean rumur-present
.SECONDEXPANSION:
.SECONDARY:

all: $(addprefix run-,$(MODELS))
	@$(call summary,$(MODELS))

# Rules that the models show to be needed: the stale-read window and the
# rewritten response naming the tracked line
no-stale: $(addprefix run-,$(FAILING))
	@$(call summary,$(FAILING))

# A snoop the fabric sends against its contract is never answered
fabric-error: run-protocol-fabric-error
	@$(call summary,protocol-fabric-error)

# Legal responses sampled at the record edge itself
margin: run-pipeline-gap0
	@$(call summary,pipeline-gap0)

clean:
	rm -rf $(BUILD)

rumur-present:
	@command -v $(RUMUR) >/dev/null 2>&1 || { \
	  echo "error: $(RUMUR) not found; install the Debian package rumur (apt-get install rumur)"; \
	  exit 1; }

# Variant source: each NAME=VALUE replaces one constant, which must exist
$(BUILD)/%.m: $$(SRC_$$*) Makefile
	@mkdir -p $(@D)
	sed $(foreach s,$(SET_$*),-e 's/^\(  $(word 1,$(subst =, ,$(s))) *:\).*;/\1 $(word 2,$(subst =, ,$(s)));/') \
	    $(if $(DROP_$*),-e '/^ *cover "/d') $< > $@.tmp
	@$(foreach s,$(SET_$*),grep -q '^  $(word 1,$(subst =, ,$(s))) *: $(word 2,$(subst =, ,$(s)));' $@.tmp || \
	  { echo "error: constant $(word 1,$(subst =, ,$(s))) not found in $<"; exit 1; };)
	@mv $@.tmp $@

$(BUILD)/%.c: $(BUILD)/%.m | rumur-present
	$(RUMUR) --colour off --threads $(or $(THREADS_$*),0) --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< $(LIBS)

# Run one model and record PASS or FAIL against its expectation
run-%: $(BUILD)/%.bin
	@echo "== $*"
	@$< > $(BUILD)/$*.log 2>&1; status=$$?; \
	grep -E 'Assertion failed|invariant .* failed|liveness .* failed|deadlock|No error found|error\(s\) found|states, ' $(BUILD)/$*.log | sed 's/^[[:space:]]*/   /'; \
	if [ -z "$(EXPECT_$*)" ]; then \
	  if [ $$status -eq 0 ]; then echo PASS > $(BUILD)/$*.status; else echo FAIL > $(BUILD)/$*.status; fi; \
	elif [ $$status -ne 0 ] && grep -qF "$(EXPECT_$*)" $(BUILD)/$*.log; then \
	  echo PASS > $(BUILD)/$*.status; \
	  echo "   failed as expected, trace in $(BUILD)/$*.log"; \
	else \
	  echo FAIL > $(BUILD)/$*.status; \
	fi; \
	echo "   $$(cat $(BUILD)/$*.status)"

define summary
failed=""; \
for m in $(1); do \
  [ "$$(cat $(BUILD)/$$m.status)" = PASS ] || failed="$$failed $$m"; \
done; \
if [ -n "$$failed" ]; then echo "models failed:$$failed"; exit 1; fi; \
echo "models passed: $(1)"
endef
