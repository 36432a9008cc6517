// ============================================================================
// schedule.h   Snapshot count bound of the beamformer schedule
// ============================================================================

#pragma once

#include "acam/registers.h"

#include <cstdint>

namespace acam {

// ============================================================================
// Beamformer timing
// ============================================================================

constexpr int64_t kBfCyclesPerSample = 7680;
constexpr int     kSlotCycles        = 6;

// ============================================================================
// Bound applied with the set
// ============================================================================

constexpr int64_t kSnapshotAllowance = 576;
constexpr int64_t kCarryAllowance    = 8 * kBfCyclesPerSample;
constexpr int64_t kLagLimit          = 62 * kBfCyclesPerSample;

// Cycles charged to one snapshot, 12 (R C + 48)
int64_t snapshot_cycles(const ImagingSet& set);

// Largest snapshot count, up to the set's own, that fits the period and
// whose worst-case schedule starts every snapshot within the lag limit
int fitting_snapshots(const ImagingSet& set);

}  // namespace acam
