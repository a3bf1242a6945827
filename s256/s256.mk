.PHONY: s256_src s256_bench

# DERIVATIVE S256
# Release 1.1's function with a staging buffer of 256 lines in two fakeram7_256x256. The sources are a copy
# with the ECO's patches and then those in s256/, each applied exactly as written, so the released RTL,
# bench and model stay as they are and every released netlist and layout with them. The manifests sum the
# patched files, so later steps are redone only when a patch changes what they read.
S256_BUILD := build/s256
S256_SRC := $(S256_BUILD)/src
S256_PATCHES := $(sort $(wildcard s256/*.patch))
S256_STAGED := $(S256_BUILD)/files.f $(S256_BUILD)/rtl.md5 $(S256_BUILD)/src.md5
S256_RTL_SOURCES = $(shell cat $(S256_BUILD)/files.f 2>/dev/null)

s256_src: $(S256_STAGED)

$(S256_STAGED) &: $(call content,$(ECO_COPIED) $(ECO_PATCHES) $(S256_PATCHES))
	test -n "$(S256_PATCHES)" || { echo "s256: no patch in s256/"; exit 1; }
	rm -rf $(S256_SRC) $(S256_BUILD)/patch && mkdir -p $(S256_SRC) $(S256_BUILD)/patch
	cp --parents $(ECO_COPIED) $(S256_SRC)
	for patch in $(ECO_PATCHES) $(S256_PATCHES); do \
	  log=$(S256_BUILD)/patch/$$(basename $$patch).log; \
	  patch -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch -d $(S256_SRC) < $$patch > $$log 2>&1; \
	  status=$$?; sed "s|^|$$patch: |" $$log; \
	  test $$status -eq 0 || { echo "s256: $$patch does not apply"; exit 1; }; \
	  ! grep -Eq 'with fuzz|offset -?[0-9]+ line|FAILED|saving rejects|Reversed' $$log || { echo "s256: $$patch applies only with fuzz or offset"; exit 1; }; \
	done
	sed -e 's|//.*||' -e 's|^[[:space:]]*||' -e 's|[[:space:]]*$$||' -e '/^$$/d' -e 's|^|$(S256_SRC)/|' \
	  $(S256_SRC)/rtl/files.f > $(S256_BUILD)/files.f
	md5sum $(S256_SRC)/rtl/files.f $$(cat $(S256_BUILD)/files.f) > $(S256_BUILD)/rtl.md5
	cd $(S256_SRC) && find . -type f | LC_ALL=C sort | xargs md5sum > ../src.md5

# TESTBENCH
# The patched bench's runs of designs/hpt_top_s256.json on the patched RTL and models, at the design's clk
# period or at PERIOD_NS.
S256_BENCH := $(S256_BUILD)/bench
s256_bench: $(S256_BENCH)/pass
$(eval $(call bench_rules,$(S256_BENCH),designs/hpt_top_s256.json,$(S256_BUILD)/src.md5 $(BENCH_DATA),--root $(S256_SRC)))

ifeq ($(VARIANT),s256)
# SYNTHESIS AND EQUIVALENCE
# The top is synthesized from S256's sources with the release's script and the released slice's placed view,
# and proved equal to those sources as make eq proves the 1.0 GHz top.
TOP_WORDS += lib:$(LIB_DIR)/$(STAGING_RAM).lib
SLOW_LIBS += $(LIB_DIR)/$(STAGING_RAM).lib

.PHONY: s256_synth s256_layout s256_place
s256_synth: $(SYNTH_BUILD)/hpt_top/hpt_top.v $(S256_BUILD)/eq/pass $(S256_BUILD)/check_synth.pass
$(eval $(call eq_rules,$(S256_BUILD)/eq,hpt_top,$(SYNTH_BUILD)/hpt_top,$(TOP_NETLIST),$$(S256_RTL_SOURCES),$(S256_BUILD)/rtl.md5))

# The spine's flop limit for S256 is 4,240 (four chains of at most 1,060), the SLVT share the top's.
$(S256_BUILD)/check_synth.pass: $(call content,$(TOP_NETLIST) scripts/ci/check_synth.py signoff/pending)
	python3 scripts/ci/check_synth.py --max-flops 4240 hpt_top_s256=$(SYNTH_BUILD)/hpt_top/summary.txt
	touch $@

# EARLY SIGN-OFF
# On the synthesized top, with the released slice's routed views, as for the 1.0 GHz top.
.PHONY: variant_synth variant_early
variant_synth: s256_synth
variant_early: $(S256_BUILD)/early.pass
$(S256_BUILD)/early.pass: $(call content,signoff/hpt_top_s256.toml signoff/hpt_top_s256.limits.toml signoff/pending \
  designs/hpt_top_s256.json $(wildcard $(SDC_DIR)/hpt_top.*.sdc) $(TOP_NETLIST) $(SLICE_ROUTED_VIEWS) \
  $(SLICE_FLOW_BUILD)/hpt_slice/6_final.gds $(S256_STAGED))
	signoff run signoff/hpt_top_s256.toml -j $(SIGNOFF_CORES) --early $(TOP_NETLIST) --out build/signoff/hpt_top_s256.early
	touch $@

# LAYOUT
s256_place: $(FLOW_BUILD)/hpt_top/3_3_detail_place.odb
s256_layout: $(FLOW_BUILD)/hpt_top/6_final.odb $(FLOW_BUILD)/hpt_top/6_final.gds
endif
