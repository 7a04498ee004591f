.PHONY: model

FORMAL_RUN := sh formal/run_model.sh
COMMIT_MODEL := formal/commit_protocol.m
RMW_MODEL := formal/live_rmw_pipeline.m
NO_LIVENESS := /^liveness/d

# counterexamples come from single-thread runs, which search breadth-first
# and so report the shortest trace
model:
	$(FORMAL_RUN) commit_fixed $(COMMIT_MODEL) pass 0 '$(NO_LIVENESS)'
	$(FORMAL_RUN) commit_liveness $(COMMIT_MODEL) pass 0 's/^  DEPTH: 2;/  DEPTH: 1;/'
	$(FORMAL_RUN) commit_two_lookups $(COMMIT_MODEL) pass 0 's/^  DEPTH: 2;/  DEPTH: 1;/' 's/^  LOOKUPS: 1;/  LOOKUPS: 2;/' '$(NO_LIVENESS)'
	$(FORMAL_RUN) commit_plan $(COMMIT_MODEL) 'order: active image' 1 's/^  ROOT_COPY: 1;/  ROOT_COPY: 0;/' 's/^  LIVE_COPY: 1;/  LIVE_COPY: 0;/' '$(NO_LIVENESS)'
	$(FORMAL_RUN) commit_case1 $(COMMIT_MODEL) 'order: active image' 1 's/^  ROOT_COPY: 1;/  ROOT_COPY: 0;/' '$(NO_LIVENESS)'
	$(FORMAL_RUN) commit_case2 $(COMMIT_MODEL) 'order: active image' 1 's/^  LIVE_COPY: 1;/  LIVE_COPY: 0;/' '$(NO_LIVENESS)'
	$(FORMAL_RUN) commit_no_hold $(COMMIT_MODEL) 'ownership: ecmp write' 1 's/^  HOLD: 1;/  HOLD: 0;/' '$(NO_LIVENESS)'
	$(FORMAL_RUN) rmw_fixed $(RMW_MODEL) pass 0
	$(FORMAL_RUN) rmw_bypass1 $(RMW_MODEL) 'lost update' 1 's/^  BYPASS: 2;/  BYPASS: 1;/' '$(NO_LIVENESS)'
	$(FORMAL_RUN) rmw_no_bypass $(RMW_MODEL) 'lost update' 1 's/^  BYPASS: 2;/  BYPASS: 0;/' '$(NO_LIVENESS)'
