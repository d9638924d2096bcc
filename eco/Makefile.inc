# ==============================================================================
# Makefile.inc  Derived kit for the kit-update ECO
# ==============================================================================

KIT_UPDATE ?= build/kit-update
KIT_ENV     = PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME)

.PHONY: kit-update kit-update-check

kit-update:
	$(KIT_ENV) $(PYTHON) eco/derive_kit.py $(KIT_UPDATE)
	$(KIT_ENV) $(PYTHON) eco/derive_kit.py --check $(KIT_UPDATE)

kit-update-check:
	$(KIT_ENV) $(PYTHON) eco/derive_kit.py --check $(KIT_UPDATE)
