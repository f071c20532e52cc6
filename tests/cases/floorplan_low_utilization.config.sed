# Size the core for 45 % in place of 52 %
s/^export CORE_UTILIZATION = .*/export CORE_UTILIZATION = 45/
