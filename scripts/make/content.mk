# REDO BY CONTENT
# Targets depend on a signature of each input, $(call content,FILES), which holds the input's checksum. A
# signature is rewritten only when the checksum differs, so an input that is checked out again or touched
# without a change keeps its signature's date, and nothing that depends on it is redone.
CONTENT_DIR := build/content

# $(call content,FILES)
content = $(foreach file,$(1),$(call content_one,$(patsubst $(CURDIR)/%,%,$(abspath $(file)))))
content_one = $(if $(filter build/%,$(1)),,$(call content_refresh,$(1)))$(call content_name,$(1))
content_name = $(CONTENT_DIR)/$(patsubst /%,root/%,$(1)).sum

# Files of the checkout and the platform are checksummed while the makefiles are read, which keeps make -n
# exact and quiet. A missing file loses its signature, so make stops and names it.
content_refresh = $(if $(content_seen_$(1)),,$(eval content_seen_$(1) := 1)\
  $(call content_store,$(call content_name,$(1)),$(if $(wildcard $(1)),$(firstword $(shell md5sum $(1))))))
content_store = $(if $(2),$(if $(filter $(2),$(file < $(1))),,$(shell mkdir -p $(dir $(1)))$(file > $(1),$(2))),\
  $(shell rm -f $(1)))

# Signatures and many of the files they cover are reached through pattern rules, so nothing may count as
# intermediate and be deleted after the run.
.NOTINTERMEDIATE:

# Files under build/ are made during the run, so their signatures are checked after they are made.
$(CONTENT_DIR)/build/%.sum: build/%
	@mkdir -p $(@D) && md5sum < $< | cut -d ' ' -f 1 > $@.new && if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
