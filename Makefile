.DEFAULT_GOAL := flow
.DELETE_ON_ERROR:

include tools/tools.mk
include flow/flow.mk
