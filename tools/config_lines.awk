# ============================================================================
# config_lines.awk    Lines of a make file that set given variables
# ============================================================================

# awk -v names="A B" -f config_lines.awk config.mk; comments are skipped,
# continuation lines follow their first line

BEGIN {
    count = split(names, list, " ")
    for (i = 1; i <= count; i++)
        wanted[list[i]] = 1
}

/^[[:space:]]*#/ { next }

more {
    print
    more = /\\$/
    next
}

{
    for (name in wanted) {
        if ($0 ~ "(^|[^A-Z_])" name "[[:space:]]*[:?+]?=") {
            print
            more = /\\$/
            found[name] = 1
            break
        }
    }
}

# A variable that the file does not set is an error, not an empty hash
END {
    for (name in wanted) {
        if (!(name in found)) {
            print "config_lines: " name " is not set in " FILENAME > "/dev/stderr"
            failed = 1
        }
    }
    exit failed
}
