# Bad input for scripts/eco_figures.py, applied with sed -f to a copy of a
# sign-off folder's all/flat_timing.log. The func fast session's figure line
# is cut, so the script must fail on it rather than take the worst hold slack
# from the other five sessions.
/^func fast /d
