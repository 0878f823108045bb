# ============================================================================
# Makefile
# Build of the reference model hvc_model
# ============================================================================

ROOT     := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SOURCE   := $(ROOT)/model/src
BUILD    := $(ROOT)/build/model

CXX      := g++
CXXFLAGS := -std=c++17 -O2 -Wall -Wextra -Werror -MMD -MP

LIBRARY_SOURCES := text ecc crc coproc firmware engine stimulus mac counters path ops cycle
LIBRARY_OBJECTS := $(patsubst %,$(BUILD)/obj/%.o,$(LIBRARY_SOURCES))
MAIN_OBJECT     := $(BUILD)/obj/main.o

LIBRARY  := $(BUILD)/libhvc_model.a
BINARY   := $(BUILD)/hvc_model

.PHONY: all clean

all: $(BINARY)

$(BINARY): $(MAIN_OBJECT) $(LIBRARY)
	$(CXX) $(CXXFLAGS) -o $@ $^

$(LIBRARY): $(LIBRARY_OBJECTS)
	rm -f $@
	ar rcs $@ $^

$(BUILD)/obj/%.o: $(SOURCE)/%.cpp | $(BUILD)/obj
	$(CXX) $(CXXFLAGS) -c -o $@ $<

$(BUILD)/obj:
	mkdir -p $@

clean:
	rm -rf $(BUILD)/obj $(LIBRARY) $(BINARY)

-include $(LIBRARY_OBJECTS:.o=.d) $(MAIN_OBJECT:.o=.d)
