37c7880d8c5195829995fb8e1b1f195618cae2062674def4df17433ccd9989dd  release 1.3 full-rate layout DEF (commit 3865a90)
