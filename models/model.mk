# PROTOCOL MODELS
# Each model is turned into a C checker by rumur and run with a time limit.
# A model fails when its checker reports an error, exits non-zero or runs out
# of time. Not part of CI.
MODEL_DIR := build/model
MODELS := credit_messages flow_cycle
MODEL_THREADS ?= 4
# The message model with the switch drain ran 27 minutes on three shared threads.
MODEL_TIME_LIMIT ?= 2400

.PHONY: model
.SECONDARY: $(MODELS:%=$(MODEL_DIR)/%.c)

$(MODEL_DIR)/%.c: models/%.m
	@mkdir -p $(MODEL_DIR)
	rumur --threads $(MODEL_THREADS) --pack-state off --output $@ $<

$(MODEL_DIR)/%.checker: $(MODEL_DIR)/%.c
	cc -std=c11 -O2 -mcx16 -pthread -o $@ $<

model: $(MODELS:%=$(MODEL_DIR)/%.checker)
	@failed=0; for name in $(MODELS); do \
		log=$(MODEL_DIR)/$$name.log; \
		timeout $(MODEL_TIME_LIMIT) $(MODEL_DIR)/$$name.checker > $$log 2>&1; status=$$?; \
		summary=$$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' $$log | tail -1 | sed 's/^[[:space:]]*//; s/\.$$//'); \
		if [ $$status -eq 124 ]; then verdict="FAIL: over $(MODEL_TIME_LIMIT) s"; \
		elif [ $$status -ne 0 ] || ! grep -q 'No error found' $$log; then \
			verdict="FAIL: $$(grep -A2 'error trace' $$log | sed -n 3p | sed 's/^[[:space:]]*//')"; \
		else verdict="PASS,"; fi; \
		echo "$$name: $$verdict $$summary"; \
		case "$$verdict" in PASS,) ;; *) failed=1 ;; esac; \
	done; exit $$failed
