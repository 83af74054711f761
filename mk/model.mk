# Reference model

MODEL_BUILD := $(BUILD)/model
MODEL_CXX := g++
MODEL_CXXFLAGS := -std=c++17 -O2 -Wall -Wextra -Wpedantic -Wconversion -Werror
MODEL_HEADERS := model/merger_model.h model/bits.h
MODEL_SOURCES := model/frame.cpp model/core.cpp model/link.cpp model/datagram.cpp model/dpi.cpp
MODEL_OBJECTS := $(patsubst model/%.cpp,$(MODEL_BUILD)/%.o,$(MODEL_SOURCES))
MODEL_LIBRARY := $(MODEL_BUILD)/libmerger_model.a

.PHONY: model-lib model-test model-accuracy model-tool model-dpi model-clean

model-lib: $(MODEL_LIBRARY)

$(MODEL_BUILD)/%.o: model/%.cpp $(MODEL_HEADERS)
	@mkdir -p $(@D)
	$(MODEL_CXX) $(MODEL_CXXFLAGS) -c $< -o $@

$(MODEL_LIBRARY): $(MODEL_OBJECTS)
	rm -f $@
	ar rcs $@ $^

$(MODEL_BUILD)/test_model: model/tests/test_model.cpp $(MODEL_LIBRARY)
	$(MODEL_CXX) $(MODEL_CXXFLAGS) $< $(MODEL_LIBRARY) -o $@

$(MODEL_BUILD)/merger_accuracy: model/accuracy.cpp $(MODEL_LIBRARY)
	$(MODEL_CXX) $(MODEL_CXXFLAGS) $< $(MODEL_LIBRARY) -o $@

$(MODEL_BUILD)/merger_tool: model/merger_tool.cpp $(MODEL_LIBRARY)
	$(MODEL_CXX) $(MODEL_CXXFLAGS) $< $(MODEL_LIBRARY) -o $@

model-test: $(MODEL_BUILD)/test_model
	$(MODEL_BUILD)/test_model

# Write to a temporary file so that a crash leaves the old report in place
model-accuracy: $(MODEL_BUILD)/merger_accuracy
	$(MODEL_BUILD)/merger_accuracy > $(MODEL_BUILD)/report.txt
	cp $(MODEL_BUILD)/report.txt runs/accuracy/report.txt
	cat runs/accuracy/report.txt

model-tool: $(MODEL_BUILD)/merger_tool

model-clean:
	rm -rf $(MODEL_BUILD)

# DPI-C smoke test under Verilator
$(MODEL_BUILD)/dpi/Vdpi_check: model/tests/dpi_check.sv $(MODEL_LIBRARY)
	verilator --binary -Wall --top-module dpi_check -Mdir $(MODEL_BUILD)/dpi -o Vdpi_check \
		model/tests/dpi_check.sv $(abspath $(MODEL_LIBRARY))

model-dpi: $(MODEL_BUILD)/dpi/Vdpi_check
	$(MODEL_BUILD)/dpi/Vdpi_check
