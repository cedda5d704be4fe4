HERE := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ROOT := $(abspath $(HERE)/..)
BUILD ?= $(ROOT)/build/ref

CXX ?= g++
CXXFLAGS ?= -O1 -Wall -Wextra -Werror
CPPFLAGS += -I$(HERE)
STD := -std=c++17

LIBRARY_SOURCES := model.cpp checker.cpp scenario.cpp
TEST_SOURCES := $(wildcard $(HERE)/tests/*.cpp)
HEADERS := $(wildcard $(HERE)/*.h) $(wildcard $(HERE)/tests/*.h)

LIBRARY := $(BUILD)/libref.a
REFSIM := $(BUILD)/refsim
UNIT := $(BUILD)/ref_tests
CASES := $(sort $(wildcard $(ROOT)/tests/cases/ref_*.scn))

.PHONY: all test clean

all: $(LIBRARY) $(REFSIM) $(UNIT)

$(BUILD)/%.o: $(HERE)/%.cpp $(HEADERS)
	@mkdir -p $(dir $@)
	$(CXX) $(STD) $(CPPFLAGS) $(CXXFLAGS) -c $< -o $@

$(BUILD)/tests/%.o: $(HERE)/tests/%.cpp $(HEADERS)
	@mkdir -p $(dir $@)
	$(CXX) $(STD) $(CPPFLAGS) $(CXXFLAGS) -c $< -o $@

$(LIBRARY): $(addprefix $(BUILD)/,$(LIBRARY_SOURCES:.cpp=.o))
	rm -f $@
	ar rcs $@ $^

$(REFSIM): $(BUILD)/refsim.o $(LIBRARY)
	$(CXX) $(STD) $(CXXFLAGS) $^ -o $@

$(UNIT): $(patsubst $(HERE)/tests/%.cpp,$(BUILD)/tests/%.o,$(TEST_SOURCES)) $(LIBRARY)
	$(CXX) $(STD) $(CXXFLAGS) $^ -o $@

# The two bad scenarios must fail, so the runner is seen to catch a wrong
# expect line and a record whose outcome depends on timing
test: all
	$(UNIT)
	$(REFSIM) -q $(CASES)
	! $(REFSIM) -q $(HERE)/tests/wrong_expect.scn > $(BUILD)/wrong_expect.log
	grep -q "^mismatch: line" $(BUILD)/wrong_expect.log
	! $(REFSIM) -q $(HERE)/tests/undecided.scn > $(BUILD)/undecided.log
	grep -q "^undecided: " $(BUILD)/undecided.log

clean:
	rm -rf $(BUILD)
