# Protocol models (rumur), run outside CI

.PHONY: model

model:
	PROTO_BUILD=$(abspath $(BUILD))/proto proto/run.sh
