0,/^slack\t/s/^\(slack\t[^\t]*\t[^\t]*\t[^\t]*\t\)[^\t]*/\1unknown/
