# level orrville_hmb_wide: release 1.5's patched rtl and bench in $(ECO_SRC), with the derivative's own rtl files
# taking the place of the base's and its bench patch applied after eco/bench.patch, in a build folder of its own
WIDE_DIR := build/wide
WIDE_SRC := $(WIDE_DIR)/src
WIDE_RTL := $(sort $(wildcard wide/rtl/*.v))
WIDE_MODELS := $(sort $(wildcard wide/tb/*.v))
WIDE_PATCHES := $(wildcard wide/bench.patch)
WIDE_CONFIG := signoff/orrville_hmb_wide.toml

.PHONY: wide-sources

wide-sources: $(WIDE_SRC)/stamp

# the bench patch must apply with no fuzz and no rejected hunk
$(WIDE_SRC)/stamp: $(ECO_SRC)/stamp $(call content,wide-sources,$(WIDE_RTL) $(WIDE_MODELS) $(WIDE_PATCHES))
	rm -rf $(WIDE_SRC)
	mkdir -p $(WIDE_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(WIDE_SRC)/
	ln -s $(CURDIR)/flow $(WIDE_SRC)/flow
	$(if $(WIDE_RTL),cp $(WIDE_RTL) $(WIDE_SRC)/rtl/)
	$(if $(WIDE_MODELS),cp $(WIDE_MODELS) $(WIDE_SRC)/tb/)
	for patch in $(WIDE_PATCHES); do \
	  patch -p1 -F 0 -N --no-backup-if-mismatch -r - -d $(WIDE_SRC) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	touch $@
