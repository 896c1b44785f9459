# level orrville_hmb_1100mhz runs its bench from a copy of the locked tb/ in $(BASE_SRC), patched with the run
# chaining that the ECO bench has and with the port cases, which the ECO and wide chains apply after their own
# bench patches
BASE_DIR := build/base
BASE_SRC := $(BASE_DIR)/src
BASE_PATCHES := tests/run_chain.patch tests/port_cases.patch

.PHONY: base-sources

base-sources: $(BASE_SRC)/stamp

# each patch must apply with no fuzz and no rejected hunk
$(BASE_SRC)/stamp: $(call content,base-sources,$(sort $(wildcard tb/*.sv tb/*.svh tb/*.v tb/unit/*.sv)) $(BASE_PATCHES))
	rm -rf $(BASE_SRC)
	mkdir -p $(BASE_SRC)
	cp -r tb $(BASE_SRC)/
	for patch in $(BASE_PATCHES); do \
	  patch -p1 -F 0 -N --no-backup-if-mismatch -r - -d $(BASE_SRC) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	touch $@
