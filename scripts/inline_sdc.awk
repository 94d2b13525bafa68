# Constraints with their sourced files inlined

# Copy a file, inlining every constraints file that it sources beside itself,
# and leaving out the lines that match the pattern in the variable drop
function inline(path,    line, folder, name) {
    folder = path
    sub(/[^\/]*$/, "", folder)
    while ((getline line < path) > 0) {
        if (line ~ /^source \[file join \[file dirname \[info script\]\] [A-Za-z0-9_.]+\]$/) {
            name = line
            sub(/^source \[file join \[file dirname \[info script\]\] /, "", name)
            sub(/\]$/, "", name)
            inline(folder name)
        } else if (drop == "" || line !~ drop) {
            print line
        }
    }
    close(path)
}

BEGIN {
    if (ARGC != 2) {
        print "inline_sdc: expected one constraints file" > "/dev/stderr"
        exit 1
    }
    inline(ARGV[1])
    exit
}
