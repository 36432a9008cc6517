// ============================================================================
// schedule.cpp   Snapshot count bound of the beamformer schedule
// ============================================================================

#include "acam/schedule.h"

#include <algorithm>

namespace acam {

int64_t snapshot_cycles(const ImagingSet& set)
{
    return int64_t(kBands) * kSlotCycles * set.rows * set.cols + kSnapshotAllowance;
}

int fitting_snapshots(const ImagingSet& set)
{
    int64_t cost      = snapshot_cycles(set);
    int64_t spacing   = int64_t(set.spacing) * kBfCyclesPerSample;
    int64_t end_limit = int64_t(set.period) * kBfCyclesPerSample + kCarryAllowance;

    // Snapshot 0 starts a whole carry allowance after its release
    int     count   = 1;
    int     reach   = 2;
    int64_t release = spacing;
    int64_t finish  = kCarryAllowance + cost;

    while (count < set.snapshots) {
        int64_t start = std::max(release, finish);
        if (reach + set.spacing > set.period) break;
        if (start - release > kLagLimit) break;
        if (start + cost > end_limit) break;
        reach  += set.spacing;
        finish  = start + cost;
        release += spacing;
        ++count;
    }
    return count;
}

}  // namespace acam
