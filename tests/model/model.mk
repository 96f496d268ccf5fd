# Own test of the reference model, on release 1.0 and on the flag mask ECO

MODEL_DIR ?= model
MODEL_TEST_OUT ?= $(TEST_OUT)/model
MODEL_TEST_SECONDS := 120
MODEL_FILES = $(addprefix $(MODEL_DIR)/,ddc_model.sv ddc_model_test.sv)

.PHONY: model_test eco_model_test model_test_selftest eco_model_test_selftest

# The test ends its run cleanly also when cases fail, so the verdict is its
# MODEL PASS line and no MODEL MISMATCH or MODEL FAIL line.
model_test:
	@mkdir -p $(MODEL_TEST_OUT)
	@for file in $(MODEL_FILES); do \
	    [ -f $$file ] || { echo "model_test $(MODEL_DIR): FAILED, no $$file"; exit 1; }; \
	done
	@printf '%s\n' $(MODEL_FILES) > $(MODEL_TEST_OUT)/files.f
	$(call check_simulation,timeout $(MODEL_TEST_SECONDS) $(call simulate,$(MODEL_TEST_OUT)/files.f,ddc_model_test),$(MODEL_TEST_OUT)/sim.log,0,model_test $(MODEL_DIR) simulation)
	@grep '^MODEL' $(MODEL_TEST_OUT)/sim.log; \
	if ! grep -q '^MODEL PASS' $(MODEL_TEST_OUT)/sim.log || grep -q -E '^MODEL (MISMATCH|FAIL)' $(MODEL_TEST_OUT)/sim.log; then \
	    echo "model_test $(MODEL_DIR): FAILED, see $(MODEL_TEST_OUT)/sim.log"; exit 1; \
	fi; \
	echo "model_test $(MODEL_DIR): passed"

eco_model_test: eco_src
	@$(MAKE) --no-print-directory model_test MODEL_DIR=$(ECO_SRC)/model MODEL_TEST_OUT=$(ECO_OUT)/model_test

# Copy of a model with one line edited by sed, on which the test must stop
# with the given mismatch
# Arguments: name, model folder, scratch folder, sed script, mismatch
define model_selftest
	@rm -rf $(3)
	@mkdir -p $(3)/model
	@cp $(2)/ddc_model.sv $(2)/ddc_model_test.sv $(3)/model/
	@sed -i '$(4)' $(3)/model/ddc_model.sv
	@[ $$(diff $(2)/ddc_model.sv $(3)/model/ddc_model.sv | grep -c '^>') -eq 1 ] || \
	    { echo "$(1): FAILED, the edit does not change exactly one line of $(2)/ddc_model.sv"; exit 1; }
	@diff $(2)/ddc_model.sv $(3)/model/ddc_model.sv | sed 's/^/    /'
	@if $(MAKE) --no-print-directory model_test MODEL_DIR=$(3)/model MODEL_TEST_OUT=$(3) > $(3)/make.log 2>&1; then \
	    echo "$(1): FAILED, the test passes on the edited model, see $(3)/make.log"; exit 1; \
	fi
	@grep -q '^MODEL MISMATCH $(5)' $(3)/sim.log || \
	    { echo "$(1): FAILED, the edited model fails without a mismatch on $(5), see $(3)/make.log"; exit 1; }
	@grep -E '^MODEL (MISMATCH|FAIL)' $(3)/sim.log | sed 's/^/    /'
	@echo "$(1): passed"
endef

# Flag against its threshold: equal must not flag
model_test_selftest: model_test
	$(call model_selftest,model_test_selftest,model,$(TEST_OUT)/model_selftest,/flag = value > threshold;/s/>/>=/,equal to threshold)

# Flag mask ignored, as in release 1.0
eco_model_test_selftest: eco_model_test
	$(call model_selftest,eco_model_test_selftest,$(ECO_SRC)/model,$(ECO_OUT)/model_test_selftest,/flag = value > threshold/s/ && !masked//,masked)
