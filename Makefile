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
-include tools/sim.mk
-include signoff/signoff.mk
