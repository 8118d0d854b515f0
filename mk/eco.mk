# Release 1.1: the engine clock gate change as an ECO on the routed 1.0 top
#
# The RTL and testbench of 1.0 stay as committed. The patches in eco/ are
# applied to a copy of the project in $(ECO_SRC); the patched RTL is
# synthesized into $(BUILD)/sfg_top_eco, and the ECO script changes the routed
# 1.0 top database into the 1.1 top.

ECO := $(BUILD)/eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPY := Makefile mk tools rtl tb model sim tests constraints flow scripts designs
ECO_COPY_FILES := $(shell find $(ECO_COPY) -type f 2>/dev/null)

.PHONY: eco-src eco-bench

# Patched copy of the project
eco-src: $(ECO_SRC)/applied

$(ECO_SRC)/applied: $(ECO_PATCHES) $(ECO_COPY_FILES)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	tar -cf - $(ECO_COPY) | tar -xf - -C $(ECO_SRC)
	for p in $(ECO_PATCHES); do echo "applying $$p"; patch -d $(ECO_SRC) -p1 --forward --no-backup-if-mismatch < $$p || exit 1; done
	touch $@

# Every bench run on the patched RTL
eco-bench: $(ECO_SRC)/applied
	$(MAKE) -C $(ECO_SRC) bench BUILD=$(abspath $(ECO))/build NUM_CORES=$(NUM_CORES)
