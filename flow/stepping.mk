# Stepping sources

# A stepping's sources are the frozen RTL, testbench and model, patched in a copy in its build folder.
# B1's patches go on top of B0's.
STEPPING_PATCHES_B0 := eco/rsv_axil_regs.stepping_b0.patch eco/rsv_sram.stepping_b0.patch eco/rsv_slice_tb.stepping_b0.patch
ifeq ($(DESIGN),rsv_slice8_b0)
STEPPING_DIR := $(FLOW_DIR)
STEPPING_PATCHES := $(STEPPING_PATCHES_B0)
else ifeq ($(DESIGN),rsv_slice8_b1)
STEPPING_DIR := $(FLOW_DIR)
STEPPING_PATCHES := $(STEPPING_PATCHES_B0) eco/rsv_axil_regs.stepping_b1.patch eco/rsv_verdict_collector.stepping_b1.patch \
	eco/rsv_slice.stepping_b1.patch eco/rsv_model.stepping_b1.patch eco/rsv_slice_tb.stepping_b1.patch
else
STEPPING_DIR := build/flow8a1
STEPPING_PATCHES := eco/rsv_axil_regs.stepping_a1.patch eco/rsv_slice_tb.stepping_a1.patch
endif
STEPPING_COPY := $(STEPPING_DIR)/src
STEPPING_SOURCES := $(shell find rtl tb model -type f | LC_ALL=C sort)

.PHONY: stepping-sources

# Follow the content of the frozen sources and the patches
$(STEPPING_DIR)/sources.hash: $(STEPPING_SOURCES) $(STEPPING_PATCHES) flow/stepping.mk FORCE
	$(call stamp)

# Copy the frozen sources and patch the copy
# A patch must apply exactly, without fuzz, and a copy that a patch failed on is removed so that nothing reads it.
$(STEPPING_COPY)/patches.sha256: $(STEPPING_DIR)/sources.hash
	@echo "stepping: copying rtl, tb and model to $(STEPPING_COPY)"
	@rm -rf $(STEPPING_COPY)
	@mkdir -p $(STEPPING_COPY)
	@cp -r rtl tb model $(STEPPING_COPY)/
	@for patch in $(STEPPING_PATCHES); do \
		echo "stepping: applying $$patch"; \
		patch -d $(STEPPING_COPY) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
			< $$patch > $(STEPPING_DIR)/patch.log 2>&1 || { \
			sed 's/^/stepping:   /' $(STEPPING_DIR)/patch.log; \
			echo "stepping: FAIL, $$patch does not apply to the frozen sources"; \
			rm -rf $(STEPPING_COPY); \
			exit 1; \
		}; \
	done
	@sha256sum $(STEPPING_PATCHES) > $@
	@echo "stepping: $(words $(STEPPING_PATCHES)) patches applied in $(STEPPING_COPY)"

$(addprefix $(STEPPING_COPY)/,$(STEPPING_SOURCES)): $(STEPPING_COPY)/patches.sha256 ;

stepping-sources: $(STEPPING_COPY)/patches.sha256
	@echo "stepping: $(STEPPING_COPY) holds $(words $(STEPPING_SOURCES)) frozen files and $(words $(STEPPING_PATCHES)) patches"

# Run the stepping's bench on the patched copy
ifneq ($(filter rsv_slice8_a1 rsv_slice8_b0 rsv_slice8_b1,$(DESIGN)),)
BENCH_DESIGN := designs/$(DESIGN).json
bench bench-compare: export BENCH_DIR ?= build/t/bench_$(DESIGN)
bench bench-compare: stepping-sources
endif
