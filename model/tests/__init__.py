"""Reference model tests"""
