# ============================================================================
# stamps.mk : content stamps of the flow's source files
# ============================================================================

ifeq ($(origin stamped),undefined)
STAMPS := build/stamps

# Stages depend on the stamps of their sources instead of the files, so a
# fresh checkout, whose files all carry new dates, redoes only the stages
# whose sources changed. The stamps are brought up to date while the
# makefiles are read, which lets make -n plan from them as well. Products
# keep their order by date.
STAMP_SOURCES := $(wildcard rtl/*.sv constraints/*.sdc flow/*/*.mk flow/*/*.tcl scripts/*.tcl)
STAMP_OUTPUT  := $(shell scripts/stamps.sh $(STAMPS) $(STAMP_SOURCES))
ifneq ($(.SHELLSTATUS),0)
$(error content stamps could not be written under $(STAMPS))
endif

# $(call stamped,FILES) names the stamp of every file that has one and
# leaves any other file, such as one outside the checkout, as it is.
stamped = $(foreach file,$(patsubst $(CURDIR)/%,%,$(abspath $(1))), \
            $(if $(filter $(file),$(STAMP_SOURCES)),$(STAMPS)/$(file).sha256,$(file)))
endif
