// ============================================================================
// ops.hpp
// Coprocessor transaction file runner
// ============================================================================
#pragma once

#include <string>

namespace hvc {

std::string run_ops(const std::string& path);

}  // namespace hvc
