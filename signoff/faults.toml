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

[[fault]]
patch = "tests/faults/refused_never_set.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/refused_set_by_accepted.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/refused_cleared_by_read.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/refused_not_cleared.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/refused_reset_zero.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/refused_clear_wins.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/refused_clear_any_address.patch"
fails = "bench"
