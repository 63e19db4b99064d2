RELEASE=2.0
