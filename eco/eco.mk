# Iksano-ROI functional ECO

ECO_WORK := $(abspath build/eco)

.PHONY: eco-rtl

# Apply the specification's second revision to a copy of the register file
eco-rtl: $(ECO_RTL_DIR)/register_file.v

$(ECO_RTL_DIR)/register_file.v: rtl/register_file.v eco/register_file.patch
	@mkdir -p $(dir $@)
	cp rtl/register_file.v $@.new
	patch --quiet --batch $(realpath $(dir $@))/$(notdir $@).new < eco/register_file.patch
	mv $@.new $@
