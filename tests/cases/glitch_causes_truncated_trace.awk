# Trace cut inside its window

# End on half of the first time line after stop_ps, without its newline
/^#[0-9]+$/ && substr($0, 2) + 0 > stop_ps {
    printf "%s", substr($0, 1, int(length($0) / 2))
    exit
}

{ print }
