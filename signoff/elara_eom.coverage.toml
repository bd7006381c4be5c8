# elara_eom coverage exclusions

[[coverage.exclude]]
module = "eom_dwell_ctl"
text = ["default: begin"]
reason = "every state code has its own case item, so no input leads the state register to the default item"

[[coverage.exclude]]
module = "eom_fitter"
text = ["default: begin"]
reason = "every state code has its own case item, so no input leads the state register to the default item"

[[coverage.exclude]]
module = "eom_lane_window"
text = ["default: begin"]
reason = "every state code has its own case item, so no input leads the state register to the default item"

[[coverage.exclude]]
module = "eom_lane_window"
text = ["remaining <= (dwell_words == '0) ? DWELL_W'(1) : dwell_words;"]
reason = "the top clamps DWELL_WORDS to 1 to 2^28 as it copies it, so ctl_dwell_words is never 0 at a lane of elara_eom"

[[coverage.exclude]]
module = "eom_fitter"
text = ["if (result_grant) begin", "if (hist_grant) begin"]
reason = "the fitter's histogram and result requests are always granted in their own cycle (top level, The fitter's accesses), so the branches that wait for a grant are never taken"
