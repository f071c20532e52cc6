# Ask for a square core in place of 1.7:1
s/^export CORE_ASPECT_RATIO = .*/export CORE_ASPECT_RATIO = 1.0/
