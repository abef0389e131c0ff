REV ?= base
LEVEL ?= tl1_bank
THREADS ?= 4
export TMPDIR := /tmp

ifeq ($(filter $(REV),base final),)
$(error REV must be base or final)
endif
ifeq ($(filter $(LEVEL),tl1 tl1_tag tl1_bank),)
$(error LEVEL must be tl1, tl1_tag or tl1_bank)
endif

.DEFAULT_GOAL := place

.PHONY: model
model:
	$(MAKE) -C model/murphi

include tools/tools.mk
include tools/views.mk
-include tools/sim.mk
-include signoff/signoff.mk
-include scripts/checks.mk

# picture of the routed top with its partitions, for the documents
.PHONY: picture
picture:
	$(PYTHON_EXE) scripts/layout_picture.py build/$(REV)/tl1/6_final.def doc/images/tl1_$(REV)_route.png \
		--lef build/$(REV)/tl1_bank/tl1_bank.lef --lef build/common/tl1_tag/tl1_tag.lef \
		--block tl1_bank=build/$(REV)/tl1_bank/6_final.def --block tl1_tag=build/common/tl1_tag/6_final.def
