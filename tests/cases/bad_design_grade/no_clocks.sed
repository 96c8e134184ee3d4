s/"clocks": \[/"clock_list": [/
