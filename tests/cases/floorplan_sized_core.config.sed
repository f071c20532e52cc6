# Size the core from the utilization again, in place of the frozen outline
s/^export CORE_AREA = .*/export CORE_UTILIZATION = 52/
