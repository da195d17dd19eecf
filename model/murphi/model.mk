# Murphi models of the partial-line protocol and the write-combining pipeline

MODEL_SOURCE := model/murphi
MODEL_BUILD := build/model
MODEL_THREADS ?= 2
MODEL_CC ?= cc
MODEL_CFLAGS := -O2 -mcx16
MODEL_RUMUR := rumur --deadlock-detection stuck

# Variants run on one thread, so that the search is breadth first and their
# counterexamples are the shortest. They drop the cases that the full model
# must reach, since an unreached case counts as an error and stops the
# verifier before its liveness pass.
MODEL_NO_CASES := -e '/^-- Cases that the run must reach/q'

# Run name, model, sed edits (empty for the model as written)
define model_verifier
$(MODEL_BUILD)/$(1).m: $(MODEL_SOURCE)/$(2).m
	@mkdir -p $(MODEL_BUILD)
	$(if $(3),sed $(3) $(MODEL_NO_CASES) $$< > $$@.edit && ! cmp -s $$< $$@.edit && mv $$@.edit $$@,cp $$< $$@)

$(MODEL_BUILD)/$(1): $(MODEL_BUILD)/$(1).m
	$(MODEL_RUMUR) --threads $(if $(3),1,$(MODEL_THREADS)) --output $$@.c $$<
	$(MODEL_CC) $(MODEL_CFLAGS) -o $$@ $$@.c -lpthread
endef

$(eval $(call model_verifier,line_protocol,line_protocol,))
$(eval $(call model_verifier,line_no_stage_guard,line_protocol,-e 's/^  GUARD_STAGE : true;/  GUARD_STAGE : false;/'))
$(eval $(call model_verifier,line_no_grant_guard,line_protocol,-e 's/^  GUARD_GRANT : true;/  GUARD_GRANT : false;/'))
$(eval $(call model_verifier,line_merge_waits,line_protocol,-e 's/^  MERGE_BYPASS : true;/  MERGE_BYPASS : false;/' -e 's/^  WRITES : 3;/  WRITES : 2;/'))
$(eval $(call model_verifier,line_two_engines,line_protocol,-e 's/^  LOCK_TABLES : 1;/  LOCK_TABLES : 2;/'))
$(eval $(call model_verifier,write_combine,write_combine,))
$(eval $(call model_verifier,write_combine_full_reload,write_combine,-e 's/^  FULL_RELOAD : false;/  FULL_RELOAD : true;/' -e 's/^  WRITES : 5;/  WRITES : 4;/'))

# A passing run must report every case and a liveness pass
define model_pass
	@echo "model: $(1)"
	@$(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1 || { grep -v Undefined $(MODEL_BUILD)/$(1).log | tail -60; echo "model: $(1) FAILED"; exit 1; }
	@grep -q 'No error found' $(MODEL_BUILD)/$(1).log
	@grep -q 'liveness constraints' $(MODEL_BUILD)/$(1).log || { echo "model: $(1) ran no liveness pass"; exit 1; }
	@test "$$(grep -c '^cover ' $(MODEL_BUILD)/$(1).m)" -gt 0
	@test "$$(grep -c '^cover ' $(MODEL_BUILD)/$(1).m)" = "$$(grep -c '^	cover ".*" hit' $(MODEL_BUILD)/$(1).log)" || { echo "model: $(1) missed a case"; exit 1; }
	@echo "model: $(1) passed, $$(grep 'states,' $(MODEL_BUILD)/$(1).log | sed 's/^\s*//')"
endef

# A variant must fail, and on the named property
define model_fail
	@echo "model: $(1), expected to fail on \"$(2)\""
	@! $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1 || { echo "model: $(1) passed, but must fail"; exit 1; }
	@grep -q '$(2)' $(MODEL_BUILD)/$(1).log || { grep -v Undefined $(MODEL_BUILD)/$(1).log | tail -40; echo "model: $(1) failed on another property"; exit 1; }
	@echo "model: $(1) failed as expected, $$(grep 'states,' $(MODEL_BUILD)/$(1).log | sed 's/^\s*//')"
endef

model: $(MODEL_BUILD)/line_protocol $(MODEL_BUILD)/line_no_stage_guard $(MODEL_BUILD)/line_no_grant_guard \
  $(MODEL_BUILD)/line_merge_waits $(MODEL_BUILD)/line_two_engines $(MODEL_BUILD)/write_combine \
  $(MODEL_BUILD)/write_combine_full_reload
	$(call model_pass,line_protocol)
	$(call model_fail,line_no_stage_guard,lost update: merged write erases a byte it did not write)
	$(call model_fail,line_no_grant_guard,lost update: merged write erases a byte it did not write)
	$(call model_fail,line_merge_waits,liveness property .every request is eventually accepted. violated)
	$(call model_fail,line_two_engines,lost update: merged write erases a byte it did not write)
	$(call model_pass,write_combine)
	$(call model_fail,write_combine_full_reload,invariant .written byte held twice. failed)
