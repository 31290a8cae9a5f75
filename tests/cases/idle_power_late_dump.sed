# Open the dump 900 us late, by padding every time stamp to eight digits and putting a 9
# in front, which keeps the stamps in order
/^#[0-9][0-9]*$/{
:pad
s/^#\([0-9]\{1,7\}\)$/#0\1/
t pad
s/^#/#9/
}
