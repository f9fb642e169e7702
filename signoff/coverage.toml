[[coverage.exclude]]
module = "lfr_smooth_blend"
text = ["scaled > 19'sd32767", "scaled < -19'sd32768"]
reason = "with k at most 4096 the blend lies between the sample and its saturated average, so its saturation arms cannot be reached"
