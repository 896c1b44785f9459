# ECO 2: rtl/ and tb/ are copied to $(ECO_DIR)/src and patched there; the patched copies feed synthesis, the
# bench and the equivalence check of level orrville_hmb_eco2, while rtl/, tb/ and the flow keep building the
# release 1.4 layout that the ECO stage starts from

ECO_DIR := build/eco2
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := eco/rtl.patch $(wildcard eco/bench.patch) tests/port_cases.patch
ECO_CONFIG := signoff/orrville_hmb_eco2.toml

.PHONY: eco-sources

eco-sources: $(ECO_SRC)/stamp

# each patch must apply with no fuzz and no rejected hunk
$(ECO_SRC)/stamp: $(call content,eco-sources,$(sort $(wildcard rtl/*.v tb/*.sv tb/*.svh tb/*.v tb/unit/*.sv)) $(ECO_PATCHES))
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	ln -s $(CURDIR)/flow $(ECO_SRC)/flow
	for patch in $(ECO_PATCHES); do \
	  patch -p1 -F 0 -N --no-backup-if-mismatch -r - -d $(ECO_SRC) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	touch $@
