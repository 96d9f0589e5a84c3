# 1 GHZ GRADE
# The 900 MHz settings hold unless set again here.
