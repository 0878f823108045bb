// ============================================================================
// cycle.hpp
// Cycle-accurate issue of the coprocessor from a port log
// ============================================================================
#pragma once

#include <string>

namespace hvc {

std::string run_cycle(const std::string& path);

}  // namespace hvc
