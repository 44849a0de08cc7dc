MURPHI_DIR := formal/murphi
MURPHI_OUT := $(BUILD)/murphi
MURPHI_MODELS := queue_messages queue_pipeline

.PHONY: model model-planted model-cover

model:
	for name in $(MURPHI_MODELS); do \
	  $(MURPHI_DIR)/check.sh $(MURPHI_DIR)/$$name.m $(MURPHI_OUT) || exit 1; \
	done

# Every planted bug must be caught by the check named in planted.tsv, and
# every event in cover.tsv must be reached.
model-planted model-cover: model-%:
	mkdir -p $(MURPHI_OUT)/$*
	test -s $(MURPHI_DIR)/$*.tsv
	grep -v '^#' $(MURPHI_DIR)/$*.tsv | while IFS='	' read -r name model edit expected; do \
	  copy=$(MURPHI_OUT)/$*/$${model}_$$name.m; \
	  sed -e "$$edit" $(MURPHI_DIR)/$$model.m > $$copy; \
	  if cmp -s $$copy $(MURPHI_DIR)/$$model.m; then echo "$$name: edit changed nothing"; exit 1; fi; \
	  $(MURPHI_DIR)/check.sh $$copy $(MURPHI_OUT)/$* "$$expected" || exit 1; \
	done
