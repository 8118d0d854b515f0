# Release 1.4: the window-start flag as a metal-only change on the routed base top

METAL_PATCHES := metal/rtl.patch metal/model.patch metal/tb.patch
METAL := $(BASE_BUILD)/metal
METAL_SRC := $(METAL)/src

.PHONY: metal-src metal-bench metal-synth

# Apply the patches in order to a second copy, made from the release 1.1 copy
# without its stamp. Releases 1.1 to 1.3 read the first copy alone, so they
# keep building as released.
metal-src: $(METAL_SRC)/applied

$(METAL_SRC)/applied: $(ECO_SRC)/applied $(METAL_PATCHES)
	rm -rf $(METAL_SRC)
	mkdir -p $(METAL_SRC)
	tar -cf - -C $(ECO_SRC) --exclude=./applied . | tar -xf - -C $(METAL_SRC)
	for p in $(METAL_PATCHES); do echo "applying $$p"; patch -d $(METAL_SRC) -p1 --forward --no-backup-if-mismatch < $$p || exit 1; done
	touch $@

# Run every bench run on the patched copy
metal-bench: $(METAL_SRC)/applied
	$(MAKE) -C $(METAL_SRC) bench BUILD=$(abspath $(METAL))/build NUM_CORES=$(NUM_CORES)

# Synthesize the patched top with the settings of the base top, whose spare
# cells take the mapping of the change
METAL_RTL := $(addprefix $(METAL_SRC)/,$(TOP_RTL))

metal-synth: $(METAL_SRC)/applied
	$(MAKE) synth LEVEL=sfg_top GRADE=spare BUILD=$(BUILD)/spare BASE_BUILD=$(BUILD) B=$(BUILD)/spare/sfg_top_metal RTL='$(METAL_RTL)'
