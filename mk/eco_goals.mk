# Goals of the release 1.1 ECO that read the routed slice's views
# This file must be read before the top's block file, as the hand-off's is.
ifneq ($(filter eco-top finish-eco views-eco eco signoff-eco signoff-tops picture-eco,$(MAKECMDGOALS)),)
SLICE_VIEWS ?= final
endif
