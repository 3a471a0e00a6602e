MODELS_BUILD   ?= build/models
MODELS_SOURCES ?= rtl/models/fakeram_256x128.sv rtl/models/fakeregfile_64x64.sv
MODELS_BENCH   := tests/models/macro_models_tb.sv

.PHONY: test-models
test-models:
	mkdir -p $(MODELS_BUILD)
	verilator --binary --timing -j 2 -Wall -Wno-fatal --top-module macro_models_tb \
		-Mdir $(MODELS_BUILD)/obj -o macro_models_tb $(MODELS_BENCH) $(MODELS_SOURCES)
	$(MODELS_BUILD)/obj/macro_models_tb > $(MODELS_BUILD)/test.log 2>&1; \
		status=$$?; cat $(MODELS_BUILD)/test.log; \
		test $$status -eq 0 && grep -q '^MODELS PASS' $(MODELS_BUILD)/test.log
