// ============================================================================
// ops.hpp
// Coprocessor transaction file runner
// ============================================================================
#pragma once

#include "layout.hpp"

#include <string>

namespace hvc {

std::string run_ops(const std::string& path, const WordLayout& layout);

}  // namespace hvc
