# A step depends on stamps that change only with content: one for each project file it reads, and one for the
# values of the settings that its scripts read. A fresh checkout, or a change to a later step's settings, then
# reruns nothing.
STAMPS = $(BUILD_DIR)/stamps
stamps = $(patsubst %,$(STAMPS)/%.md5,$(1))

.PHONY: FORCE
FORCE:

$(STAMPS)/%.md5: % FORCE
	@mkdir -p $(@D)
	@md5sum $< | cmp -s - $@ || md5sum $< > $@

# step name, then the project files whose settings it reads
define settings_stamp
$(STAMPS)/$(1).settings: FORCE
	@mkdir -p $$(@D)
	@printf '%s\n' $$(foreach name,$$(shell grep -ho 'env([A-Z0-9_]*)' $(2) | sort -u),'$$(name)=$$($$(patsubst env(%),%,$$(name)))') > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# the stamps of one step, from its NAME_FILES
inputs = $(call stamps,$($(1)_FILES)) $(STAMPS)/$(2).settings
