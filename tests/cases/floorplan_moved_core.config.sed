# Shrink the core by 20 um on the east side, off the frozen outline
s/^export CORE_AREA = .*/export CORE_AREA = 20.16 22.68 2400.64 1428.84/
