fb345b2aef0c611ffd759b642095a283d35c2311f3fdb70d1ee9c2086197c718  base grade release 1.5 layout DEF, macro clock gates (commit 704ddf8)
