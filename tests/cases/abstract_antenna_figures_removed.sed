# Bad input for make abstract-antenna-plain-bad: the abstract as
# write_abstract_lef gives it, without the antenna figures that the views
# stage adds. The check must stop on it.
/^ *ANTENNA/d
