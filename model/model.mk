# Murphi models of the message and pipeline ordering rules, checked with Rumur outside CI

MODEL_DIR     := build/model
MODEL_THREADS ?= 4
MODELS        := messages pipeline

.PHONY: model
.SECONDARY: $(addprefix $(MODEL_DIR)/,$(MODELS) $(addsuffix .c,$(MODELS)))
model: $(addprefix $(MODEL_DIR)/,$(addsuffix .log,$(MODELS)))

$(MODEL_DIR)/%.c: model/%.m
	@command -v rumur > /dev/null || { echo "rumur not found (Debian package rumur)"; exit 1; }
	@mkdir -p $(MODEL_DIR)
	rumur --deadlock-detection stuck --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

# A run that finds an error, or that cannot run, fails the target.
$(MODEL_DIR)/%.log: $(MODEL_DIR)/%
	$< > $@.tmp 2>&1 || { tail -40 $@.tmp; exit 1; }
	grep -q "No error found" $@.tmp || { tail -40 $@.tmp; exit 1; }
	grep "states, " $@.tmp
	mv $@.tmp $@
