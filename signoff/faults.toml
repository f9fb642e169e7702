[[fault]]
patch = "tests/faults/skip_ignored.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/skip_shadow.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/skip_one_channel.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/skip_window_late.patch"
fails = "bench"
