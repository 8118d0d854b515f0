# Tool commands of the scan, four-state and flat timing checks

CHECK_THREADS ?= 4
CHECK_SIMULATOR := poppy

# Netlist and parasitics of one database: $(1) database, $(2) folder, $(3) 1 if routed, $(4) libraries
define check_export
	mkdir -p $(2)
	EXPORT_DB=$(abspath $(1)) \
	EXPORT_OUT=$(abspath $(2)) \
	EXPORT_ROUTED=$(3) \
	EXPORT_LIBS='$(4)' \
	EXPORT_RC=$(PLATFORM_DIR)/setRC.tcl \
	EXPORT_RCX=$(PLATFORM_DIR)/rcx_patterns.rules \
	$(LAYOUT_EXE) -exit -no_init -threads $(CHECK_THREADS) scripts/flat_timing_export.tcl 2>&1 | tee $(2)/export.log
endef

# Option file of a simulation: $(1) sources, $(2) cell libraries, $(3) plusarg file or nothing, $(4) file
define check_sources
	printf '%s\n' $(abspath $(1)) > $(4)
	printf -- '-v %s\n' $(abspath $(2)) >> $(4)
	$(if $(3),printf -- '-f %s\n' $(abspath $(3)) >> $(4))
endef

# Four-state simulation of a netlist bench, without cell timing: $(1) bench top, $(2) option file, $(3) log
define check_simulate
	$(CHECK_SIMULATOR) sim -f $(2) --top $(1) -nospecify --timescale 1ns/1ps --threads $(CHECK_THREADS) 2>&1 | tee $(3)
endef

# One flat timing session: $(1) view, corner and mode, $(2) log
define check_flat_timing
	FLAT_VIEW=$(word 1,$(1)) \
	FLAT_CORNER=$(word 2,$(1)) \
	FLAT_MODE=$(word 3,$(1)) \
	FLAT_LIBS='$(LIBS_$(word 2,$(1))) $(CHECK_BANK_LIB)' \
	FLAT_TILE_LIB=$(call CHECK_TILE_VIEW,$(word 2,$(1))) \
	FLAT_TOP_NETLIST=$(CHECKS)/sfg_top/netlist.v \
	FLAT_TOP_SPEF=$(CHECKS)/sfg_top/parasitics.spef \
	FLAT_TILE_NETLIST=$(CHECKS)/sfg_tile/netlist.v \
	FLAT_TILE_SPEF=$(CHECKS)/sfg_tile/parasitics.spef \
	FLAT_TOP_ROUTED=$(FLAT_TOP_ROUTED) \
	FLAT_SDC=$(call FLAT_SDC,$(word 3,$(1))) \
	$(LAYOUT_EXE) -exit -no_init -threads $(CHECK_THREADS) scripts/flat_timing.tcl > $(2) 2>&1
endef
