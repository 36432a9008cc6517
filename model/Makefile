# ============================================================================
# Makefile   Model library, tools and unit tests
# ============================================================================

BUILD    ?= ../build/model
OUT      := $(abspath $(BUILD))
CXX      ?= g++
CXXFLAGS ?= -std=c++17 -O2 -Wall -Wextra -Wpedantic
ARFLAGS   = rcs

# ============================================================================
# Coefficient tables
# ============================================================================

TABLES_DIR := generated

# ============================================================================
# Sources
# ============================================================================

SOURCES   := $(wildcard src/*.cpp)
TOOLS     := $(wildcard tools/*.cpp)
TESTS     := $(wildcard tests/*.cpp)

# The health acceptance test runs for minutes, so it is built with the
# tests but run only by health-acceptance in acceptance.mk.
SLOW      := $(OUT)/tests/test_health_acceptance

OBJECTS   := $(SOURCES:src/%.cpp=$(OUT)/obj/%.o)
TOOL_BINS := $(TOOLS:tools/%.cpp=$(OUT)/%)
TEST_BINS := $(TESTS:tests/%.cpp=$(OUT)/tests/%)
LIBRARY   := $(OUT)/libacam.a

INCLUDES  := -Iinclude -I$(TABLES_DIR)

.PHONY: all lib tools tests test clean

all: lib tools tests

lib: $(LIBRARY)
tools: $(TOOL_BINS)
tests: $(TEST_BINS)

$(TABLES_DIR)/acam_tables.h:
	@echo "missing $@: run scripts/design_filters.py" >&2
	@false

$(OUT)/obj/%.o: src/%.cpp $(TABLES_DIR)/acam_tables.h
	@mkdir -p $(@D)
	$(CXX) $(CXXFLAGS) $(INCLUDES) -MMD -MP -c $< -o $@

$(OUT)/obj/tools/%.o: tools/%.cpp
	@mkdir -p $(@D)
	$(CXX) $(CXXFLAGS) $(INCLUDES) -MMD -MP -c $< -o $@

$(OUT)/obj/tests/%.o: tests/%.cpp
	@mkdir -p $(@D)
	$(CXX) $(CXXFLAGS) $(INCLUDES) -MMD -MP -c $< -o $@

$(LIBRARY): $(OBJECTS)
	@mkdir -p $(@D)
	rm -f $@
	$(AR) $(ARFLAGS) $@ $^

$(OUT)/%: $(OUT)/obj/tools/%.o $(LIBRARY)
	$(CXX) $(CXXFLAGS) $< $(LIBRARY) -o $@

$(OUT)/tests/%: $(OUT)/obj/tests/%.o $(LIBRARY)
	@mkdir -p $(@D)
	$(CXX) $(CXXFLAGS) $< $(LIBRARY) -o $@

# ============================================================================
# Unit tests
# ============================================================================

# Each binary prints PASS or FAIL per named test; a binary that prints
# neither counts as one test judged by its exit status.
test: $(TEST_BINS)
	@passed=0; failed=0; \
	for binary in $(filter-out $(SLOW),$(TEST_BINS)); do \
	    name=$$(basename $$binary); \
	    $$binary > $$binary.log 2>&1; status=$$?; \
	    cat $$binary.log; \
	    p=$$(grep -c '^PASS ' $$binary.log); f=$$(grep -c '^FAIL ' $$binary.log); \
	    if [ $$((p + f)) -eq 0 ]; then \
	        if [ $$status -eq 0 ]; then p=1; echo "PASS $$name"; else f=1; echo "FAIL $$name"; fi; \
	    elif [ $$status -ne 0 ] && [ $$f -eq 0 ]; then \
	        f=1; echo "FAIL $$name (exit status $$status)"; \
	    fi; \
	    passed=$$((passed + p)); failed=$$((failed + f)); \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

clean:
	rm -rf $(OUT)/obj $(OUT)/tests $(LIBRARY) $(TOOL_BINS)

.SECONDARY:

-include $(wildcard $(OUT)/obj/*.d $(OUT)/obj/tools/*.d $(OUT)/obj/tests/*.d)
