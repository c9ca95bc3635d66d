# Copy a SPEF without the *D_NET section of the net named by -v net=NAME

function plain(name) {
    gsub(/\\/, "", name)
    return name
}

/^\*NAME_MAP/ {
    in_map = 1
}

/^\*(PORTS|POWER_NETS|GROUND_NETS|D_NET)/ {
    in_map = 0
}

in_map && NF == 2 && plain($2) == net {
    key = $1
}

/^\*D_NET/ && ($2 == key || plain($2) == net) {
    dropping = 1
    found = 1
}

!dropping {
    print
}

dropping && /^\*END/ {
    dropping = 0
}

END {
    if (!found) {
        print "remove_net: " net " is not in the SPEF" > "/dev/stderr"
        exit 1
    }
}
