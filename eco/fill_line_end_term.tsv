port	signal
open_end_at_end	u_fill.open_end_at_end
next_carried	u_fill.next_carried
open_branches	u_fill.open_branches
branches_last	u_fill.branches_before[8]
next_lane	u_fill.next_lane
third_last	u_fill.third_last
