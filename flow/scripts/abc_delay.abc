strash
dch -f
map {D}
buffer
upsize {D}
dnsize {D}
stime -p
