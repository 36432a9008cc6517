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
    int64_t cost    = snapshot_cycles(set);
    int64_t spacing = int64_t(set.spacing) * kBfCyclesPerSample;

    // Lag of each snapshot's start behind its release, from a whole carry
    // allowance at snapshot 0
    int     count = 1;
    int     reach = 2;
    int64_t lag   = kCarryAllowance;

    while (count < set.snapshots) {
        int64_t next = std::max<int64_t>(0, lag + cost - spacing);
        int64_t gap  = set.period - reach - set.spacing + 2;
        if (reach + set.spacing > set.period) break;
        if (next > kLagLimit) break;
        if (next + cost > gap * kBfCyclesPerSample + kCarryAllowance) break;
        reach += set.spacing;
        lag    = next;
        ++count;
    }
    return count;
}

}  // namespace acam
