port	signal
rst	core_reset
mode	u_fill.mode
leave_cause	u_fill.leave_cause
armed_ends	reg:u_fill.armed_end
armed_waits	u_fill.armed_waits
fill_on	u_fill.fill_on
build	build
