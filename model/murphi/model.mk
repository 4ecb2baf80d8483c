MODEL_SOURCE := model/murphi
MODEL_BUILD := build/models
MODEL_THREADS ?= 2
RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS := -std=c11 -O2 -mcx16

release_model_flags := --deadlock-detection stuck
bank_model_flags := --deadlock-detection off

.PHONY: model model-release model-bank

model: model-release model-bank

model-release: $(MODEL_BUILD)/release
model-bank: $(MODEL_BUILD)/bank

model-release model-bank:
	@name=$(patsubst model-%,%,$@); \
	$(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1; \
	status=$$?; \
	grep -E "error|violated|Assertion|cover|states," $(MODEL_BUILD)/$$name.log | grep -v "thread"; \
	echo "$$name model: $$( [ $$status -eq 0 ] && echo pass || echo FAIL ), log in $(MODEL_BUILD)/$$name.log"; \
	exit $$status

$(MODEL_BUILD)/%.c: $(MODEL_SOURCE)/%.m
	@mkdir -p $(MODEL_BUILD)
	$(RUMUR) --quiet --threads $(MODEL_THREADS) $($*_model_flags) --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread
