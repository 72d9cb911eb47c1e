# bit-exact reference model, linked by the testbenches

MODEL_DIR      := model
MODEL_INC      := -I$(MODEL_DIR)
MODEL_SRCS     := $(addprefix $(MODEL_DIR)/,dpll.cpp geometry.cpp jc.cpp client.cpp transmit.cpp receive.cpp lanes.cpp line_port.cpp slip.cpp)
MODEL_HDRS     := $(MODEL_DIR)/otn_model.h $(MODEL_DIR)/dpll.h $(MODEL_DIR)/internal.h
MODEL_BUILD    := $(BUILD)/model
MODEL_LIB      := $(MODEL_BUILD)/libotnmodel.a
MODEL_CXX      ?= g++
MODEL_CXXFLAGS := -std=c++17 -O2 -Wall -Wextra -Werror
MODEL_OBJS     := $(patsubst $(MODEL_DIR)/%.cpp,$(MODEL_BUILD)/%.o,$(MODEL_SRCS))

.PHONY: model-lib model-test model-longrun model-longrun-fault model-faults
ci: model-test

model-lib: $(MODEL_LIB)

$(MODEL_BUILD)/%.o: $(MODEL_DIR)/%.cpp $(MODEL_HDRS)
	@mkdir -p $(MODEL_BUILD)
	$(MODEL_CXX) $(MODEL_CXXFLAGS) $(MODEL_INC) -c $< -o $@

$(MODEL_LIB): $(MODEL_OBJS)
	rm -f $@
	ar rcs $@ $^

$(MODEL_BUILD)/model_test: $(MODEL_DIR)/model_test.cpp $(MODEL_LIB)
	$(MODEL_CXX) $(MODEL_CXXFLAGS) $(MODEL_INC) $< $(MODEL_LIB) -o $@

$(MODEL_BUILD)/longrun: $(MODEL_DIR)/longrun.cpp $(MODEL_LIB)
	$(MODEL_CXX) $(MODEL_CXXFLAGS) -pthread $(MODEL_INC) $< $(MODEL_LIB) -o $@

model-test: $(MODEL_BUILD)/model_test
	$<

# full frames, seconds of time, two threads
model-longrun: $(MODEL_BUILD)/longrun
	$< --threads 2

# with the DPLL gains at zero the fill must leave its quarter-depth window and the run must fail
model-longrun-fault: $(MODEL_BUILD)/longrun
	$< --fault --case trib-amp-a --seconds 2 --threads 1 > $(MODEL_BUILD)/longrun-fault.log; test $$? -eq 1
	grep -qE '^trib-amp-a .* FAIL$$' $(MODEL_BUILD)/longrun-fault.log

# every self-test must fail on its planted fault
model-faults:
	python3 $(MODEL_DIR)/plant_faults.py --source $(MODEL_DIR) --out $(MODEL_BUILD)/faults --jobs 2
