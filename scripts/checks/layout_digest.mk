# LAYOUT DIGESTS
# Each layout's routed DEF and GDS at both grades and of S256 against the digests of release 1.3.2's run
# (runs/layout_digests_1_3_2.txt, written by the same script). Release 1.3.3 lays out the ECO's top, the
# grade's top and S256's top again, and every other layout must be equal. A release that changes one lists it
# with its reason under LAYOUT_CHANGES. The stream-out dates every library and structure header, so the GDS
# digest takes those dates as zero and covers every other byte. The bad case moves one point of the slice's
# GDS, which must fail, and rewrites only its dates, which must pass.
.PHONY: layout_digest layout_digest_bad
LAYOUT_DIGESTS ?= runs/layout_digests_1_3_2.txt
LAYOUT_DIGEST_OUT := build/reports/layout_digest
LAYOUT_GRADE_FLOW ?= build/grade_8800/flow
LAYOUT_S256_FLOW ?= build/s256/flow
LAYOUT_DIGEST_FILES = slice_def=$(FLOW_BUILD)/hpt_slice/6_final.def slice_gds=$(FLOW_BUILD)/hpt_slice/6_final.gds \
  top_def=$(FLOW_BUILD)/hpt_top/6_final.def top_gds=$(FLOW_BUILD)/hpt_top/6_final.gds \
  eco_def=$(ECO_FLOW)/6_final.def eco_gds=$(ECO_FLOW)/6_final.gds \
  grade_slice_def=$(LAYOUT_GRADE_FLOW)/hpt_slice/6_final.def grade_slice_gds=$(LAYOUT_GRADE_FLOW)/hpt_slice/6_final.gds \
  grade_top_def=$(LAYOUT_GRADE_FLOW)/hpt_top/6_final.def grade_top_gds=$(LAYOUT_GRADE_FLOW)/hpt_top/6_final.gds \
  s256_top_def=$(LAYOUT_S256_FLOW)/hpt_top/6_final.def s256_top_gds=$(LAYOUT_S256_FLOW)/hpt_top/6_final.gds
eco_changed := laid out again from synthesis in release 1.3.3, in release 1.0's die and pins, with the BIST start checked against BIST mode
grade_top_changed := laid out again in release 1.3.3 with the BIST start checked against BIST mode
s256_top_changed := laid out again in release 1.3.3 with the BIST start checked against BIST mode
LAYOUT_CHANGES = $(foreach view,def gds,--changed "eco_$(view)=$(eco_changed)" \
  --changed "grade_top_$(view)=$(grade_top_changed)" --changed "s256_top_$(view)=$(s256_top_changed)")

layout_digest: $(LAYOUT_DIGEST_OUT)/pass
layout_digest_bad: $(LAYOUT_DIGEST_OUT)/bad.pass

$(LAYOUT_DIGEST_OUT)/pass: $(call content,$(foreach item,$(LAYOUT_DIGEST_FILES),$(lastword $(subst =, ,$(item)))) \
  scripts/checks/layout_digest.py $(LAYOUT_DIGESTS))
	@mkdir -p $(@D)
	python3 scripts/checks/layout_digest.py $(LAYOUT_DIGEST_FILES) --against $(LAYOUT_DIGESTS) $(LAYOUT_CHANGES) \
	  > $(@D)/layout_digest.txt; status=$$?; cat $(@D)/layout_digest.txt; exit $$status
	touch $@

$(LAYOUT_DIGEST_OUT)/bad.pass: $(call content,$(FLOW_BUILD)/hpt_slice/6_final.gds scripts/checks/layout_digest.py \
  tests/cases/layout_digest_bad/edit_gds.py $(LAYOUT_DIGESTS))
	rm -rf $(@D)/bad && mkdir -p $(@D)/bad
	grep '^slice_gds ' $(LAYOUT_DIGESTS) > $(@D)/bad/reference.txt
	python3 tests/cases/layout_digest_bad/edit_gds.py $(FLOW_BUILD)/hpt_slice/6_final.gds $(@D)/bad/shape.gds shape
	python3 tests/cases/layout_digest_bad/edit_gds.py $(FLOW_BUILD)/hpt_slice/6_final.gds $(@D)/bad/dates.gds dates
	if python3 scripts/checks/layout_digest.py slice_gds=$(@D)/bad/shape.gds --against $(@D)/bad/reference.txt \
	  > $(@D)/bad/shape.txt; then cat $(@D)/bad/shape.txt; echo "a moved point passed"; exit 1; fi
	cat $(@D)/bad/shape.txt
	grep -q '^FAIL layout_digest: slice_gds ' $(@D)/bad/shape.txt
	python3 scripts/checks/layout_digest.py slice_gds=$(@D)/bad/dates.gds --against $(@D)/bad/reference.txt \
	  > $(@D)/bad/dates.txt || { cat $(@D)/bad/dates.txt; echo "new dates alone failed"; exit 1; }
	cat $(@D)/bad/dates.txt
	head -c 100000 $(FLOW_BUILD)/hpt_slice/6_final.gds > $(@D)/bad/cut.gds
	if python3 scripts/checks/layout_digest.py slice_gds=$(@D)/bad/cut.gds --against $(@D)/bad/reference.txt \
	  > $(@D)/bad/cut.txt; then cat $(@D)/bad/cut.txt; echo "a cut GDS passed"; exit 1; fi
	cat $(@D)/bad/cut.txt
	echo "moved point and cut file failed, new dates alone passed"
	touch $@
