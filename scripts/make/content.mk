# REDO BY CONTENT
# Targets depend on a signature of each input, $(call content,FILES), which holds the input's checksum. A
# signature is rewritten only when the checksum differs, so an input that is checked out again, touched or
# remade without a change keeps its signature's date, and nothing that depends on it is redone.
CONTENT_DIR := build/content

# $(call content,FILES)
content = $(foreach file,$(1),$(call content_one,$(patsubst $(CURDIR)/%,%,$(abspath $(file)))))
content_one = $(if $(filter build/%,$(1)),,$(call content_refresh,$(1)))$(call content_name,$(1))
content_name = $(CONTENT_DIR)/$(patsubst /%,root/%,$(1)).sum

# Files of the checkout and the platform are checksummed while the makefiles are read, so make -n sees
# their changes too. A missing file loses its signature, and make stops and names it.
content_refresh = $(if $(content_seen_$(1)),,$(eval content_seen_$(1) := 1)\
  $(call content_store,$(call content_name,$(1)),$(if $(wildcard $(1)),$(firstword $(shell md5sum $(1))))))
content_store = $(if $(2),$(if $(filter $(2),$(file < $(1))),,$(shell mkdir -p $(dir $(1)))$(file > $(1),$(2))),\
  $(shell rm -f $(1)))

# Signatures and many of the files they cover are reached through pattern rules, so nothing may count as
# intermediate and be deleted after the run.
.NOTINTERMEDIATE:
FORCE:

# Files under build/ are made during the run, so each is checked after it is made, when it is newer than its
# last check. The test runs while make expands the recipe, whose one line is marked +, so make -n runs it as
# well. make -n thus lists a step when its own inputs have changed, but not the steps after it, which are
# redone only if that step's output changes.
content_stale = $(shell { [ $< -nt $(@:.sum=.checked) ] || [ ! -e $(@:.sum=.checked) ]; } && [ -e $< ] && echo yes)
content_check = mkdir -p $(@D) && md5sum < $< | cut -d ' ' -f 1 > $@.new \
  && if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi && touch $(@:.sum=.checked)

$(CONTENT_DIR)/build/%.sum: build/% FORCE
	+@$(if $(content_stale),$(content_check))
